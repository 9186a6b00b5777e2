# Clock figures that sign-off does not give, for the database in ODB: latency by corner and region, port registers,
# clock cells and clock power
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

read_db $::env(ODB)
read_routed_libraries {SS TT FF}
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stats {values} {
  if {![llength $values]} {
    fail "no latency to summarise"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Register latencies (ps), midway between early and late
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $arrivals clk]} {
  fail "no register clock pin has a propagated clk latency"
}
set latency {}
set pin_of {}
dict for {pin corners} [dict get $arrivals clk] {
  dict set pin_of [get_full_name $pin] $pin
  foreach corner {SS TT FF} {
    if {![dict exists $corners $corner]} {
      fail "[get_full_name $pin] has no latency at $corner"
    }
  }
  dict set latency [get_full_name $pin] [dict map {corner time} $corners {expr {$time * 1e12}}]
}
set means {}
puts "Insertion delay of [dict size $latency] clk register pins (ps)"
puts [format "  %-6s %8s %8s %8s %8s" corner min mean max spread]
foreach corner {SS TT FF} {
  lassign [stats [lmap {name corners} $latency {dict get $corners $corner}]] low mean high
  dict set means $corner $mean
  puts [format "  %-6s %8.1f %8.1f %8.1f %8.1f" $corner $low $mean $high [expr {$high - $low}]]
}

# Regions from the data macros: facing pairs, the decode block in the widest gap, the west end
set data_macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $data_master ? $inst : [continue]}}]]
if {[llength $data_macros] < 4 || [llength $data_macros] % 2} {
  fail "[llength $data_macros] data macros do not make column pairs"
}
set pairs {}
foreach {west east} $data_macros {
  lappend pairs [list "columns [regexp -inline {\d+} [$west getName]] [regexp -inline {\d+} [$east getName]]" \
    [[$west getBBox] xMin] [[$east getBBox] xMax]]
}
proc gap {pairs index} {
  expr {[lindex $pairs $index 1] - [lindex $pairs $index-1 2]}
}
set decode 1
for {set index 2} {$index < [llength $pairs]} {incr index} {
  if {[gap $pairs $index] > [gap $pairs $decode]} {
    set decode $index
  }
}
set regions [list [list "west end" [lindex $pairs 0 1]]]
for {set index 0} {$index < [llength $pairs]} {incr index} {
  if {$index == $decode} {
    lappend regions [list "decode block" [lindex $pairs $index 1]]
  }
  set upper [lindex $pairs $index 2]
  if {$index + 1 < [llength $pairs] && $index + 1 != $decode} {
    set upper [expr {($upper + [lindex $pairs $index+1 1]) / 2}]
  }
  lappend regions [list [lindex $pairs $index 0] $upper]
}
lset regions end 1 [[$block getCoreArea] xMax]

proc region_of {name} {
  set iterm [sta::sta_to_db_pin [dict get $::pin_of $name]]
  set x [lindex [$iterm getAvgXY] 1]
  foreach region $::regions {
    if {$x <= [lindex $region 1]} {
      return [lindex $region 0]
    }
  }
  return [lindex $::regions end 0]
}

# Latency by region
set by_region {}
dict for {name corners} $latency {
  dict lappend by_region [region_of $name] $corners
}
puts "\nRegister latency by region, west to east (ps)"
puts [format "  %-14s %6s %8s %8s %8s %8s %8s" region pins "SS mean" "SS min" "SS max" spread "FF mean"]
set region_means {}
foreach region $regions {
  set name [lindex $region 0]
  if {![dict exists $by_region $name]} {
    fail "region $name has no clocked register"
  }
  set list [dict get $by_region $name]
  lassign [stats [lmap corners $list {dict get $corners SS}]] low mean high
  lassign [stats [lmap corners $list {dict get $corners FF}]] - fast -
  dict set region_means $name $mean
  puts [format "  %-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $list] $mean $low $high \
    [expr {$high - $low}] $fast]
}
set column_means [dict values [dict filter $region_means key columns*]]
puts [format "  column regions' SS means span %.1f ps; decode block against the columns at each end: %+.1f and %+.1f ps" \
  [expr {[tcl::mathfunc::max {*}$column_means] - [tcl::mathfunc::min {*}$column_means]}] \
  [expr {[dict get $region_means [lindex $regions 1 0]] - [dict get $region_means "decode block"]}] \
  [expr {[dict get $region_means [lindex $regions end 0]] - [dict get $region_means "decode block"]}]]

# Port registers against the mean
proc path_registers {side args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name "[get_full_name [[get_property $path $side] instance]]/CLK"
    if {[dict exists $::latency $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}
set inputs [path_registers endpoint -from [get_ports {cmd_valid cmd_data[*] cmd_fill[*]}]]
set outputs [path_registers startpoint -to [get_ports {cmd_ready rsp_valid rsp_data[*] rsp_status[*]}]]
puts "\nPort registers against the tree's mean (ps)"
puts [format "  %-26s %6s %8s %8s %8s %8s" group pins corner min mean max]
foreach {label pins} [list "command and fill inputs" $inputs "response outputs" $outputs] {
  if {![llength $pins]} {
    fail "no register found at the $label"
  }
  foreach corner {SS FF} {
    lassign [stats [lmap pin $pins {expr {[dict get $latency $pin $corner] - [dict get $means $corner]}}]] low mean high
    puts [format "  %-26s %6d %8s %+8.1f %+8.1f %+8.1f" $label [llength $pins] $corner $low $mean $high]
  }
}

# Clock cells on the clk network
set buffers 0
set gates 0
set trims 0
set visited {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      incr gates
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      incr buffers
      if {[regexp {^(clock_trim_|delaybuf_)} [$inst getName]]} {
        incr trims
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {!$buffers} {
  fail "no clock buffer found below the clk port"
}
puts "\nClock cells below clk"
puts "  buffers and inverters $buffers, of them trim and delay buffers $trims"
puts "  clock gates $gates"

# Clock power at TT
file mkdir $report_dir
set file $report_dir/clock_report_power.rpt
report_power -scene TT -digits 6 > $file
set found ""
set report [open $file]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set found [list $internal $switching $leakage $total]
  }
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> all]} {
    set design_total $all
  }
}
close $report
if {$found eq "" || ![info exists design_total] || ![string is double -strict [lindex $found 3]]} {
  fail "report_power gave no clock row and total at TT"
}
lassign $found internal switching leakage total
puts "\nClock network power at TT, default activity (mW)"
puts [format "  internal %.3f, switching %.3f, leakage %.4f, total %.3f of %.3f for the design" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {$design_total * 1e3}]]
