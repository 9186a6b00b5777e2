# Frozen database under the updated kit: extraction with the updated rules, and timing before the ECO with the
# kit's rules and with the updated ones. Nothing here is written to the database, because extract_parasitics
# drops the router's patches; flow/eco.tcl reads the frozen database afresh with this SPEF.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $frozen_db
file mkdir $eco_dir

# Parasitics with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/frozen.spef

# Timing by corner, as in the final stage
read_routed_libraries {SS TT FF}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# The frozen database's SPEF, extracted with the kit's rules, then the updated one
foreach {name spef} [list frozen_kit_rules $frozen_spef frozen_updated_rules $eco_dir/frozen.spef] {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
  report_eco_timing $name {SS TT FF}
}
