# Setup and hold repair of lopburi_bank on the routed database, by flavour swaps only: SLVT twins for setup at SS,
# then RVT twins for hold at FF (flow/route_settings.tcl). This session finds the swaps and writes them as a
# script; flow/route_swap.tcl applies them to the routed database in a session of its own, because
# extract_parasitics drops the router's patches from the database it works on.
#
# RVT, LVT and SLVT twins share their layout, so a swap leaves every wire in place and needs no routing. Anything that
# adds or moves a cell does need it, and the router then starts over on every net: in run R5 its first pass after
# 1,250 hold buffers began again with track assignment for all 85,000 nets, about 47 minutes a pass. Hold and slew
# are therefore left to the stages before routing, and this stage mends only what they left.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

read_db $build_dir/8_route.odb
read_rvt_layouts
read_routed_libraries {SS FF}
set_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# The same scan_en paths as in the repair stages before (see flow/global_route.tcl for the reasons)
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_route.spef
}
proc timing_summary {file} {
  set summary [open $file w]
  puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $summary "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $summary "total negative hold slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
  close $summary
}
timing_summary $report_dir/route_repair_before.rpt
report_checks -path_delay max -group_path_count 20 -format end -scenes SS > $report_dir/route_repair_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes FF > $report_dir/route_repair_hold_before.rpt

# Flavour swaps
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The resizer reports each swap to the global router, which crashes (SIGSEGV in addDirtyNet) unless it has been
# started. The swapped nets' guides are not routed again: their wires stay as they are.
global_route -start_incremental
hold_register_flavours 1
repair_timing -setup -setup_margin $route_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
timing_summary $report_dir/route_repair_setup_swaps.rpt
# Hold swaps may not take setup below what the setup swaps reached, or below the margin if they reached it.
set setup_floor [expr {min($route_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_swapped [hold_swaps FF $route_hold_swap_margin $setup_floor $hold_swap_setup_reserve]
utl::info FLW 48 "[llength $hold_swapped] cells swapped to RVT for hold"

# Only flavour twins may differ from the routed database: same cells, same places, same layouts.
set swaps [open $build_dir/8_1_swaps.tcl w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 41 "repair added $name, which has no wires"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      utl::error FLW 49 "repair changed $name, a clock tree cell, from $before to $after"
    }
    if {[string map {_75t_SL _75t_L _75t_R _75t_L} $before] ne [string map {_75t_SL _75t_L _75t_R _75t_L} $after]} {
      utl::error FLW 42 "repair changed $name from $before to $after, which is not its flavour twin"
    }
    puts $swaps [list swap_flavour $name $after]
    incr swapped
  }
  dict unset masters $name
}
if {[dict size $masters] > 0} {
  utl::error FLW 43 "repair removed [dict size $masters] cells, for example [lindex [dict keys $masters] 0]"
}
close $swaps
utl::info FLW 40 "$swapped cells swapped to their flavour twin"

timing_summary $report_dir/route_repair_after.rpt
report_checks -path_delay max -group_path_count 20 -format end -scenes SS > $report_dir/route_repair_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format end -scenes FF > $report_dir/route_repair_hold_after.rpt
