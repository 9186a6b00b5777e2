# Slack of sign-off's worst endpoints beside the flow's own timing of the same database: setup at SS, hold at FF
# ODB is the database, SIGNOFF_TIMING sign-off's timing folder of the functional mode, REPORT the table to write.
# The session is the routed repair's: its libraries, constraints and scan_en exceptions, and the flow's own
# extraction (SPEF, or the one that the settings' read_flow_constraints makes on a routed database).
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

read_db $::env(ODB)
read_rvt_layouts
read_routed_libraries {SS FF}
set_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
if {[info exists ::env(SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}

# Sign-off's slack of every endpoint, from its facts file
proc signoff_worst {corner side count} {
  set facts $::env(SIGNOFF_TIMING)/$corner/sta.tsv
  if {![file readable $facts]} {
    error "no sign-off timing facts at $facts"
  }
  set file [open $facts]
  set ends {}
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      lappend ends [list [lindex $fields 4] [lindex $fields 5]]
    }
  }
  close $file
  if {[llength $ends] == 0} {
    error "$facts holds no $side slack"
  }
  return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-9s %-9s %-7s %s" check sign-off flow flow-so endpoint]
foreach {check corner side} {setup SS max hold FF min} {
  foreach end [signoff_worst $corner $side 20] {
    lassign $end signoff_slack name
    set escaped [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $escaped]
    if {[llength $object] == 0} {
      set object [sta::find_pin $name]
    }
    if {$object eq "" || $object eq "NULL"} {
      set object [get_ports -quiet $escaped]
    }
    if {[llength $object] == 0 || $object eq "NULL"} {
      error "sign-off endpoint $name is not in the database"
    }
    set path [lindex [find_timing_paths -to $object -path_delay $side -scenes $corner] 0]
    if {$path eq ""} {
      error "the flow times no $check path to $name"
    }
    set flow_slack [get_property $path slack]
    set signoff_ps [expr {$signoff_slack * 1000}]
    puts $report [format "%-6s %9.1f %9.1f %7.1f %s" $check $signoff_ps $flow_slack [expr {$flow_slack - $signoff_ps}] $name]
  }
}
close $report
