# Hand-off views of lopburi_bank: abstract LEF, and a Liberty timing model for one corner a session
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

set corner $::env(CORNER)
read_db $build_dir/6_final.odb
read_routed_libraries $corner
read_spef $build_dir/6_final.spef
# The model takes the clocks and the functional mode only. The functional constraints' driving cell would be
# counted into every arc, and their port budgets belong to the chip's level.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
