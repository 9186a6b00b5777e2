# Global routing of lopburi_bank, then repair with the routed wires' parasitics
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/6_cts.odb
read_corner_libraries
set_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# scan_en is timed from each clock only into that clock's own registers. The crossing bounds between the clocks
# would otherwise time it from the one clock into the other's registers, which no mode does.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
# scan_en changes only in the shift mode, whose clocks run at 10 ns, so its paths get ten core cycles here. The
# hold check stays at the launch edge. Sign-off holds scan_en by case analysis in func and times it at 10 ns in
# shift.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_buffer BUFx2_ASAP7_75t_L

# Capacity
# M2 loses most tracks to the cells' pins and rails, so it keeps less of its capacity for global routing.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# Repair on routed parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 50 -scenes SS > $report_dir/groute_before_repair.rpt
global_route -start_incremental
# Slew and load are repaired with a margin, and hold with more than the tree stage took, because detailed routing
# adds to both and any cell added after it costs the router a full pass. In run R5 the extracted wires left 58
# slew misses at SS and hold 22 ps worse at FF than this stage's estimate. Every pin below the hold margin gets a
# delay chain first: repair_timing alone had not begun its first pass on 5,488 such pins after 8 minutes.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
source flow/hold_delay.tcl
file mkdir $report_dir/groute_hold
hold_delay $hold_buffer 12 22 [expr {$route_hold_margin + 4}] 20 $report_dir/groute_hold $route_hold_margin
detailed_placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_final.rpt
check_placement -verbose
global_connect

# Reports, scan_en held low as in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 -scenes SS > $report_dir/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 -scenes FF > $report_dir/groute_hold_paths.rpt
set summary [open $report_dir/groute_summary.rpt w]
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $summary "total negative hold slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $summary
report_clock_skew > $report_dir/groute_skew.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

write_db $build_dir/7_groute.odb
