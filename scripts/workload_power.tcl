# Workload power of a placed lopburi_bank by instance at TT, from the activity that scripts/workload_activity.py dumps
source flow/settings.tcl

foreach name {VCD POWER REPORT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 150 "workload_power.tcl needs $name"
  }
}
if {![file readable $::env(VCD)]} {
  utl::error FLW 151 "no activity file $::env(VCD)"
}
file delete -force $::env(POWER) $::env(REPORT)
set min_annotated 0.95
if {[info exists ::env(MIN_ANNOTATED)]} {
  set min_annotated $::env(MIN_ANNOTATED)
}

# Design
# A synthesised netlist has no placement, so its figure counts pin loads only. The report says which it was.
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  set design_source "database $::env(ODB)"
} elseif {[info exists ::env(NETLIST)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
  set design_source "netlist $::env(NETLIST)"
} else {
  utl::error FLW 152 "workload_power.tcl needs ODB or NETLIST"
}
read_timing_libraries TT
read_flow_constraints

# Every cell except taps, fill and decaps needs a TT view, or its power would be missing from the table.
set block [ord::get_db_block]
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend unmodelled [$master getName]
  }
}
if {[llength $unmodelled]} {
  utl::error FLW 153 "[llength $unmodelled] instances have no TT Liberty view: [lrange [lsort -unique $unmodelled] 0 9]"
}

if {[$block getInsts] ne "" && [[lindex [$block getInsts] 0] isPlaced]} {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none, pin loads only"
}

# Macro read data
# OpenSTA carries activity only through combinational arcs and register functions. A macro has neither, so the
# logic behind rd_out would get no activity although the dump holds it. Each rd_out pin is therefore disconnected
# from its net in this session (no database is written), and the net's loads start the propagation with their
# dumped activity. The net's own switching power, which the macro would be charged with, is added to the macro's
# row from the net's load and the driver's dumped toggle rate.
set read_pins {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend read_pins [list $pin $net $inst]
      }
    }
  }
}
if {![llength $read_pins]} {
  utl::error FLW 160 "no macro read pin found"
}

# Activity
read_vcd -scope TOP/workload_activity_tb/bench/dut $::env(VCD)
set scene [sta::cmd_scene]
set loads [dict create]
foreach entry $read_pins {
  lassign $entry pin net
  dict set loads [get_full_name $pin] [$net capacitance $scene max]
}
set read_names [dict keys $loads]
foreach entry $read_pins {
  lassign $entry pin net
  disconnect_pin $net $pin
}
set supply_volts 0.7
set read_watts [dict create]
set read_total 0.0
set unloaded 0
foreach entry $read_pins {
  lassign $entry pin net inst
  # A load held constant by the logic takes no activity from the dump, and its net does not switch.
  set density ""
  set origins {}
  set net_loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $net_loads {
    lassign [get_property $load activity] density - origin
    lappend origins $origin
    if {$origin in {vcd constant}} {
      break
    }
    set density ""
  }
  if {$net_loads eq ""} {
    set density 0.0
    incr unloaded
  }
  if {$density eq ""} {
    utl::error FLW 161 "no load of [get_full_name $net] has an activity from the dump ([lsort -unique $origins])"
  }
  set watts [expr {0.5 * [dict get $loads [get_full_name $pin]] * $supply_volts * $supply_volts * $density}]
  set name [get_full_name $inst]
  if {![dict exists $read_watts $name]} {
    dict set read_watts $name 0.0
  }
  dict set read_watts $name [expr {[dict get $read_watts $name] + $watts}]
  set read_total [expr {$read_total + $watts}]
}

set listing $::env(REPORT).annotated
report_activity_annotation -report_annotated > $listing
set from_dump [dict create]
set file [open $listing]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*vcd (\S+)$} $line -> name]} {
    dict set from_dump $name 1
  }
}
close $file

# A pin counts when its activity in the analysis came from the dump. A pin on the ungated clock counts when the
# dump holds it, since it then takes the SDC clock's rate, which is the rate simulated, and so does a macro read
# pin that the dump holds, whose toggle rate was used above.
set pins 0
set annotated 0
set on_clock 0
set missed {}
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {internal power ground}} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    set name [get_full_name $pin]
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {$origin eq "clock" && [dict exists $from_dump $name]} {
      incr annotated
      incr on_clock
    } elseif {[dict exists $loads $name] && [dict exists $from_dump $name]} {
      incr annotated
    } elseif {[llength $missed] < 20} {
      lappend missed "$name ($origin)"
    }
  }
}
if {$pins == 0} {
  utl::error FLW 154 "the design has no cell pin"
}
set share [expr {double($annotated) / $pins}]
set share_line [format "activity from the dump on %d of %d cell pins (%.2f%%), %d of them on the ungated clock" \
  $annotated $pins [expr {100 * $share}] $on_clock]
utl::info FLW 155 $share_line
if {$share < $min_annotated} {
  set report [open $::env(REPORT) w]
  puts $report $share_line
  foreach name $missed {
    puts $report "  no activity from the dump: $name"
  }
  close $report
  file delete $::env(POWER)
  utl::error FLW 157 "the dump gives the activity of only [format %.2f [expr {100 * $share}]]% of the cell pins,\
    below [format %.0f [expr {100 * $min_annotated}]]%, so the figure would rest on default activities"
}

# Instance table, in the columns of sign-off's power/instances.tsv. Names lose their escapes, as ir_estimate.tcl
# strips the database's names the same way.
set table [open $::env(POWER) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set listed 0.0
set macro_watts [dict create]
set macro_count [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst liberty_cell]
  if {$cell in {"" NULL}} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set master [get_name $cell]
  if {[dict exists $read_watts [get_full_name $inst]]} {
    set switching [expr {$switching + [dict get $read_watts [get_full_name $inst]]}]
    set total [expr {$total + [dict get $read_watts [get_full_name $inst]]}]
  }
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [string map {\\ {}} [get_full_name $inst]] $master \
    $internal $switching $leakage $total]
  set listed [expr {$listed + $total}]
  if {$master in $macro_masters} {
    dict incr macro_count $master
    if {![dict exists $macro_watts $master]} {
      dict set macro_watts $master 0.0
    }
    dict set macro_watts $master [expr {[dict get $macro_watts $master] + $total}]
  }
}
close $table

# Report
# The macros' added share is the specification's figure per macro, which ir_estimate.tcl adds on top of the table.
set limits [open signoff/lopburi_bank.limits.toml]
set macro_mw [dict create]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
lassign [sta::design_power $scene] \
  total_internal total_switching total_leakage total \
  - - - sequential - - - combinational - - - clock - - - macro
set report [open $::env(REPORT) w]
puts $report "design: $design_source"
puts $report "Liberty: TT, LVT and SLVT cells and the macros' views; parasitics: $parasitics"
puts $report "activity: $::env(VCD)"
puts $report $share_line
foreach name $missed {
  puts $report "  no activity from the dump: $name"
}
puts $report ""
puts $report [format "%-34s %9s" group mW]
foreach {name watts} [list sequential $sequential combinational $combinational "clock network" $clock \
  "macros, own models" $macro] {
  puts $report [format "%-34s %9.2f" $name [expr {1e3 * $watts}]]
}
puts $report [format "%-34s %9.2f" "macro read data nets" [expr {1e3 * $read_total}]]
puts $report [format "%-34s %9.2f" total [expr {1e3 * ($total + $read_total)}]]
puts $report [format "internal %.2f, switching %.2f, leakage %.2f mW" [expr {1e3 * $total_internal}] \
  [expr {1e3 * $total_switching}] [expr {1e3 * $total_leakage}]]
puts $report [format "macro read data nets, switching added to the macros' rows: %.2f mW over %d nets, %d without a load" \
  [expr {1e3 * $read_total}] [llength $read_pins] $unloaded]
puts $report [format "instance table sums to %.2f mW" [expr {1e3 * $listed}]]
puts $report ""
puts $report [format "%-18s %5s %12s %14s %12s" macro count "own mW" "added mW" "each added"]
set added 0.0
dict for {master count} $macro_count {
  if {![dict exists $macro_mw $master]} {
    utl::error FLW 158 "signoff/lopburi_bank.limits.toml gives no power for $master"
  }
  set extra [expr {$count * [dict get $macro_mw $master]}]
  set added [expr {$added + $extra}]
  puts $report [format "%-18s %5d %12.2f %14.2f %12.2f" $master $count [expr {1e3 * [dict get $macro_watts $master]}] \
    $extra [dict get $macro_mw $master]]
}
puts $report [format "with the added share the bank draws %.2f mW" [expr {1e3 * ($total + $read_total) + $added}]]
close $report
puts [exec cat $::env(REPORT)]

if {abs($listed - $total - $read_total) > 1e-3 * $total} {
  utl::error FLW 159 "the instance table sums to [format %.3f [expr {1e3 * $listed}]] mW, the design to\
    [format %.3f [expr {1e3 * ($total + $read_total)}]] mW"
}
