# Final database of lopburi_bank: fill, netlist, extraction and reports at SS, TT and FF
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

read_db $build_dir/8_1_repair.odb

# Fill by flavour
filler_placement [fill_by_flavour]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Parasitics
# The kit's extraction rules hold one process corner, so the three timing corners share one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef

# Reports by corner
read_routed_libraries {SS TT FF}
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# The port budgets count from the built tree's mean arrival, as in the stages before.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set summary [open $report_dir/final_summary.rpt w]
foreach corner {SS TT FF} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 -scenes $corner > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 -scenes $corner > $report_dir/final_hold_$corner.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/final_electrical_$corner.rpt
  report_clock_skew -scenes $corner > $report_dir/final_skew_$corner.rpt
}
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $summary "total negative hold slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $summary
report_design_area
