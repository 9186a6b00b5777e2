# Parasitics and timing of the ECO'd database, extracted with the rules of its kit (flow/eco_settings.tcl): the
# kit's own for the two-lane closing ECO, the updated ones otherwise
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $eco_dir/6_final.odb

# The rules hold one process corner, so the three timing corners share one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/6_final.spef

# Reports by corner, as in the final stage
read_routed_libraries {SS TT FF}
foreach corner {SS TT FF} {
  read_spef -corner $corner $eco_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
report_eco_timing eco_final {SS TT FF}
report_design_area
