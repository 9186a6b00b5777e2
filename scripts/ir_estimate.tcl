# Static drop of a placed or routed database before sign-off, from a list of instance powers and the bump plan
# in signoff/lopburi_bank.power.toml (or the settings' power_file)
source flow/settings.tcl

set supply_volts 0.7
set source_size 0.4

# No Liberty is read: with a timing corner loaded, the analysis takes its layer resistance from the corner's
# wire model instead of the values set below.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layer resistance
# The kit's layer table gives ohms per micron at minimum width, in kilohms. It gives nothing for M8 and M9, which
# take M7's value a square: the extraction rules' 0.34 to 0.36 ohm a square would read lower.
set rc [open $platform_dir/setRC.tcl]
set per_square {}
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer resistance]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set per_square $layer [expr {$resistance * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer resistance]} {
    dict set per_square $layer [expr {$resistance * 1000.0}]
  }
}
close $rc
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $per_square $layer]} {
    utl::error FLW 60 "the kit's layer table gives no resistance for $layer"
  }
}
dict set per_square M8 [dict get $per_square M7]
dict set per_square M9 [dict get $per_square M7]
dict set per_square V0 0.0
dict for {layer ohms} $per_square {
  [$tech findLayer $layer] setResistance $ohms
}

# Instance power
# The list is a table of instance powers with a header (instance and total_w columns), such as sign-off's power
# report of an earlier run. Each macro gets the specification's power on top of its own, as in sign-off's analysis.
set table [open $::env(POWER)]
set header [split [gets $table] "\t"]
set name_column [lsearch -exact $header instance]
set watts_column [lsearch -exact $header total_w]
if {$name_column < 0 || $watts_column < 0} {
  utl::error FLW 61 "$::env(POWER) has no instance or total_w column"
}
array set watts {}
set total_listed 0.0
foreach line [split [read $table] "\n"] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  set value [lindex $fields $watts_column]
  if {![string is double -strict $value]} {
    utl::error FLW 66 "unreadable power line: $line"
  }
  set watts([lindex $fields $name_column]) $value
  set total_listed [expr {$total_listed + $value}]
}
close $table
set limits [open signoff/lopburi_bank.limits.toml]
set macro_mw {}
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
set applied 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[info exists watts($name)]} {
    set power $watts($name)
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* $master]} {
    incr missing
  }
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $master]}]
  }
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set applied [expr {$applied + $power}]
  }
}
if {![dict size $macro_mw]} {
  utl::error FLW 67 "signoff/lopburi_bank.limits.toml gives no macro power"
}
if {$applied < 0.9 * $total_listed} {
  utl::error FLW 62 "only [format %.1f [expr {1e3 * $applied}]] of [format %.1f [expr {1e3 * $total_listed}]] mW\
    in the power list found an instance"
}
utl::info FLW 63 "power: [format %.2f [expr {1e3 * $applied}]] mW on the database's instances, macros' added share\
  included ([format %.2f [expr {1e3 * $total_listed}]] mW listed), $missing cells without a figure"

# Supply entry points
if {![info exists power_file]} {
  set power_file signoff/lopburi_bank.power.toml
}
set toml [open $power_file]
set net ""
set sources {VDD {} VSS {}}
foreach line [split [read $toml] "\n"] {
  if {[regexp {^sources\.(\S+) = } $line -> net]} continue
  if {[regexp {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $net [list $layer $x $y]
  }
}
close $toml
foreach supply {VDD VSS} {
  if {![llength [dict get $sources $supply]]} {
    utl::error FLW 64 "no entry point for $supply in $power_file"
  }
}

# Analysis
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(REPORT) w]
foreach supply {VDD VSS} {
  # The grid's block pins on M9 would feed every strap from an ideal source. They become plain straps, and the
  # bumps become the only pins.
  set net [$block findNet $supply]
  set straps [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${supply}_entry]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round($source_size * $dbu / 2)}]
  foreach point [dict get $sources $supply] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  set voltage_file $::env(REPORT).$supply.csv
  analyze_power_grid -net $supply -voltage_file $voltage_file

  # Worst node of the macros and of the standard cells
  set csv [open $voltage_file]
  gets $csv
  set worst_macro {0 "" 0 0}
  set worst_cell {0 "" 0 0}
  set sum 0.0
  set count 0
  foreach line [split [read $csv] "\n"] {
    if {$line eq ""} continue
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$supply eq "VDD" ? $supply_volts - $volts : $volts}]
    if {[string match *u_macro $name]} {
      if {$drop > [lindex $worst_macro 0]} {
        set worst_macro [list $drop $name $x $y]
      }
      continue
    }
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > [lindex $worst_cell 0]} {
      set worst_cell [list $drop $name $x $y]
    }
  }
  close $csv
  if {$count == 0} {
    utl::error FLW 65 "$voltage_file holds no standard-cell node"
  }
  foreach {kind worst} [list macro $worst_macro cell $worst_cell] {
    lassign $worst drop name x y
    puts $report [format "%s worst %-5s drop %5.1f mV (%4.2f%%) at %7.2f %6.2f  %s" $supply $kind [expr {1e3 * $drop}] \
      [expr {100 * $drop / $supply_volts}] $x $y $name]
  }
  puts $report [format "%s mean  cell  drop %5.1f mV" $supply [expr {1e3 * $sum / $count}]]
}
close $report
puts [exec cat $::env(REPORT)]
