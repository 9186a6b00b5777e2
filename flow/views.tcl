# Hand-off views of lopburi_bank: abstract LEF, and a late and an early Liberty timing model for one corner a session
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
# The model's tables have no input transition axis: constraints are single values and clock-to-output tables
# follow the output load only. Without a transition the clock ports would switch in zero time and every
# clock-to-output delay would come out 5 to 9 ps early. Every input, the clocks too, switches in 20 ps, the
# transition of the model comparison (scripts/compare_model.py).
set view_transition 20
set_input_transition $view_transition [all_inputs]

file mkdir $build_dir/views
set model $build_dir/views/${design}_$corner.lib
set early $build_dir/views/${design}_${corner}_early.lib
file delete $model $early
write_timing_model -library_name ${design}_$corner $model.raw

# Early model
# write_timing_model keeps the latest register path to each output, which a chip hold check would take as the
# earliest too. The earliest and latest arrival of every output, by launching clock and output edge, are timed
# here with the model's clocks and transition, and scripts/early_model.py moves each clock-to-output table of a
# copy by their difference. Output delays of 0 on both clocks make every output an endpoint; the clocks are
# asynchronous, so each path is timed against its own clock. These constraints come after the model is written.
set_clock_groups -asynchronous -group clk -group pclk
set outputs [all_outputs]
set_output_delay 0 -clock clk $outputs
set_output_delay 0 -clock pclk -add_delay $outputs
set arrivals [dict create]
foreach clock {clk pclk} {
  foreach edge {rise fall} {
    foreach path_delay {max min} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $outputs -path_delay $path_delay \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set key [list [get_full_name [$end pin]] $clock $edge $path_delay]
        set value [sta::time_sta_ui [$end data_arrival_time]]
        if {![dict exists $arrivals $key]
            || ($path_delay eq "max" && $value > [dict get $arrivals $key])
            || ($path_delay eq "min" && $value < [dict get $arrivals $key])} {
          dict set arrivals $key $value
        }
      }
    }
  }
}
set arrivals_file $build_dir/logs/views_${corner}_early.arrivals
set stream [open $arrivals_file w]
dict for {key value} $arrivals {
  puts $stream "[join $key \t]\t$value"
}
close $stream
set status [catch {exec python3 scripts/early_model.py $model.raw $arrivals_file $early.raw} result]
puts $result
if {$status} {
  file delete $model.raw $early.raw
  error "early model $early not written"
}

# Supply pins
# OpenSTA writes VDD and VSS as plain inputs, which a chip timing run would see as two unconstrained inputs. They
# become pg_pin groups at the voltages of the kit's Liberty of this corner, and every signal pin is related to them.
foreach view [list $model $early] {
  set status [catch {exec python3 scripts/liberty_supplies.py $view.raw $view {*}[cell_libs $corner {LVT SLVT}]} \
                result]
  file delete $view.raw
  puts $result
  if {$status} {
    file delete $model $early
    error "supply pins of $view not written"
  }
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
