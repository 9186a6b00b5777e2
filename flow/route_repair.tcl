# Repair of lopburi_bank on the routed database: timing from the extracted wires, then the changed nets routed
# again, and the router's passes continued until its violations are gone or its pass limit is reached. The cells
# that were there keep their places; only the new and resized cells are legalised.
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/8_route.odb
read_corner_libraries
set_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# The same scan_en paths as in the repair stages before (see flow/cts.tcl for the reasons)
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

# Each net's pins and their cells' places, to find the nets whose wires no longer fit
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental
# Sign-off found 18 slew misses at SS and 37 at FF on run R4, where this command, with no margin, saw 6.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
# A little hold margin, since the new buffers' own wires are not yet routed when it is judged. On run R4's
# routed database a margin of 2 ps took 1,364 buffers and one of 0 took 131.
repair_timing -hold -hold_margin 1

# Legalise with the old cells held where they are
# Every old cell that is not FIXED is held, the clock buffers (FIRM) included.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst [dict get $old_insts $name]
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 40 "$rerouted nets changed and are routed again"
# Routing was left unfinished by the stage before, so global routing may still see congestion here. The
# detailed router then settles it.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/route_repair_drc.rpt -droute_end_iter $route_passes -verbose 1
check_placement -verbose
global_connect

write_db $build_dir/8_1_repair.odb
