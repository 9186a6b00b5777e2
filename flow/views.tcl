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
set model $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model.raw

# Supply pins
# OpenSTA writes VDD and VSS as plain inputs, which a chip timing run would see as two unconstrained inputs. They
# become pg_pin groups at the voltages of the kit's Liberty of this corner, and every signal pin is related to them.
set status [catch {exec python3 scripts/liberty_supplies.py $model.raw $model {*}[cell_libs $corner {LVT SLVT}]} result]
file delete $model.raw
puts $result
if {$status} {
  file delete $model
  error "supply pins of $model not written"
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
