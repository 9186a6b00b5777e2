# Setup slack at SS of the four-lane bank's two loops before the tree: the mark loop (DEC's decision registers back
# into them), with the worst paths out of and into those registers, and the accept stage's spare count into cmd_ready. Run with ODB, REPORT and STAGE_SCRIPT through the flow's
# settings, for example: STAGE_SCRIPT=scripts/loop_timing.tcl ODB=... REPORT=... openroad -exit flow/lanes4_stage.tcl
source flow/settings.tcl

read_db $::env(ODB)
read_timing_libraries SS
set_wire_parasitics
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report [open $::env(REPORT) w]
foreach {loop from to} {
  mark_loop u_decode.decision_*_reg u_decode.decision_*_reg
  from_decision u_decode.decision_*_reg *
  into_decision * u_decode.decision_*_reg
  accept_stage * {u_request.g_ready.spare*_reg u_request.g_ready.entry_wait_reg u_request.cmd_ready_reg}
} {
  set from_cells [expr {$from eq "*" ? {} : [get_cells $from]}]
  set to_cells [expr {$to eq "*" ? {} : [get_cells $to]}]
  if {($from ne "*" && ![llength $from_cells]) || ($to ne "*" && ![llength $to_cells])} {
    utl::error FLW 90 "$loop: no register matches $from or $to"
  }
  set args {}
  if {$from ne "*"} {
    lappend args -from $from_cells
  }
  if {$to ne "*"} {
    lappend args -to $to_cells
  }
  set paths_file $::env(REPORT).$loop
  report_checks -path_delay max {*}$args -format full > $paths_file
  set paths [open $paths_file]
  set text [read $paths]
  close $paths
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    utl::error FLW 91 "$loop: no timed path"
  }
  puts $report [format "%-18s slack %7.1f ps  from %s to %s" $loop $slack $start $end]
}
close $report
