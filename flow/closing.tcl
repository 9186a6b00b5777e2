# Closing ECO on the flow's routed final database, for both banks: the two-lane bank's on the kit as installed
# (ECO=closing, into the closing folder), the four-lane bank's on the updated kit that it is built on (into the eco
# folder, see flow/eco_settings.tcl). What the flow left under sign-off's timing is mended here: a hold miss gets a
# delay buffer in front of its endpoint, a slew miss an SLVT driver. The buffers are legalised here, and
# flow/eco_route.tcl routes them; with nothing to mend the database passes through.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $frozen_db
read_rvt_layouts
read_routed_libraries {SS TT FF}

# Timing as sign-off reads it: the final stage's extraction at each corner, then the functional constraints, so
# that the port budgets' reference register is picked on extracted wires
foreach corner {SS TT FF} {
  read_spef -corner $corner $frozen_spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $eco_dont_use]
set block [ord::get_db_block]
report_eco_timing closing_start {SS TT FF}

remove_fillers
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] 1
}
global_route -start_incremental

# Slew
set slew_swapped [slew_swaps SS $slew_limit 0 closing_slew_swaps]
utl::info FLW 53 "[llength $slew_swapped] drivers swapped to SLVT for slew"

# Hold
# This view reads hold within 0.5 ps of sign-off (runs L3 and R8), so a margin of 2 ps suffices. A BUFx2 in RVT gives about
# 15 ps at FF. Rounds go on while an endpoint at any corner is under the margin and keeps the setup reserve, with at
# most three buffers in front of one endpoint.
set closing_hold_margin 2
set hold_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set buffered [dict create]
set added 0
set touched {}
for {set round 1} {$round <= 3} {incr round} {
  # Endpoints by name, since a buffer invalidates the paths found
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $closing_hold_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [lindex [[$end path] pins] 0]
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name $pin]
    }
  }
  set progress 0
  foreach name [lsort -unique $ends] {
    set pin [sta::find_pin $name]
    if {[dict exists $buffered $name] && [dict get $buffered $name] >= 3} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $hold_swap_setup_reserve} {
      utl::warn FLW 54 "hold miss at $name left: its setup slack [format %.1f $slack] ps is under the reserve"
      continue
    }
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    incr added
    set buffer_name closing_hold_$added
    insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin -buffer_name $buffer_name \
      -net_name closing_hold_net_$added \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict incr buffered $name
    lappend touched [get_full_name $net] closing_hold_net_$added
    incr progress
  }
  utl::info FLW 55 "closing hold round $round: [llength $ends] endpoints under $closing_hold_margin ps, $progress buffered"
  if {$progress == 0} {
    break
  }
}
report_eco_timing closing_repaired {SS TT FF}

# Legalisation of the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets that the buffers split lose their wires and are routed again; flavour swaps keep theirs.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 56 "$added hold buffers added, [llength [lsort -unique $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $eco_report_dir/closing_congestion.rpt

set changes [frozen_layout_changes $block $frozen_db]
if {[llength $changes] > 0} {
  utl::error FLW 57 "the closing ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
}
write_db $eco_dir/eco_placed.odb
