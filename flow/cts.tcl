# Timing repair of lopburi_bank with the clock tree's latencies: setup at SS, hold at FF
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/6_1_tree.odb
read_corner_libraries
set_wire_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
# BUFx2 gives about 12 ps at FF and 22 ps at SS a stage.
set hold_buffer BUFx2_ASAP7_75t_L

# Repair with the tree's latencies
# The port budgets count from the built tree's mean arrival.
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
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_before_repair.rpt

# The gate clones' enable nets now run along the strip unbuffered, so they are buffered first.
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold: the bulk by delay chains at the pins, aimed 4 ps past the margin, and the rest by repair to zero slack.
# repair_timing with the margin had not finished 6,800 pins after 15 minutes; without it, it took 360 in three.
source flow/hold_delay.tcl
hold_delay $hold_buffer 12 22 [expr {$hold_margin + 4}] 20 $report_dir
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose
global_connect

# Reports, scan_en held low as in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_min_period > $report_dir/cts_min_period.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 -scenes SS > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 -scenes FF > $report_dir/cts_hold_paths.rpt
set summary [open $report_dir/cts_summary.rpt w]
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $summary "total negative hold slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $summary
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

write_db $build_dir/6_cts.odb
