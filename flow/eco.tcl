# ECO of lopburi_bank for the late kit update, on the frozen routed database: banned cells replaced, timing
# repaired under the updated parasitics, first by flavour swaps, which keep every wire, and only if they fall
# short by sizing and buffering. Changed cells are legalised and their nets routed again globally, and
# flow/eco_route.tcl routes them in detail.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $frozen_db
read_rvt_layouts

# All three corners are loaded, so that hold is repaired at each, as sign-off times it.
read_routed_libraries {SS TT FF}
set_updated_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# The same scan_en paths as in the repair stages before (see flow/global_route.tcl for the reasons)
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_dont_use [get_lib_cells -quiet $eco_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Frozen cells and connections
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}
remove_fillers
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_nets [$net getName] [net_terminals $net]
  }
}

# Parasitics: the frozen nets as extracted with the updated rules, changed nets estimated from placement
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $eco_dir/frozen.spef
}
report_eco_timing eco_start {SS TT FF}

# The resizer reports each change to the global router, which must be started first.
global_route -start_incremental

# Banned cells
source flow/eco_replace.tcl

# Repair by flavour swaps: SLVT twins for setup at SS (logic cells only, no SLVT XOR or XNOR) and for slew at SS,
# then RVT twins for hold at each corner, as in the frozen flow's last stage
hold_register_flavours 1
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
# The update's 10% more wire capacitance took 19 pins of run R10's bank up to 23 ps over the slew limit at SS.
set slew_swapped [slew_swaps SS $slew_limit 0 eco_slew_swaps]
utl::info FLW 162 "[llength $slew_swapped] drivers swapped to SLVT for slew"
set setup_floor [expr {min($eco_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
foreach corner {FF TT SS} {
  set hold_swapped [hold_swaps $corner $route_hold_swap_margin $setup_floor $hold_swap_setup_reserve]
  utl::info FLW 83 "[llength $hold_swapped] cells swapped to RVT for hold at $corner"
}
report_eco_timing eco_swapped {SS TT FF}

# Slew misses that a flavour swap cannot mend: the driver takes the next drive strength of its cell in its
# flavour, up to three steps. In run E2 an SLVT INVx1 drove 90 um to two loads at 343 ps under the updated rules.
# The new size changes the layout, so the cell is legalised and its nets are routed again below.
proc slew_upsizes {corner limit} {
  global report_dir eco_dont_use
  set upsized {}
  for {set round 1} {$round <= 3} {incr round} {
    set report $report_dir/eco_slew_upsizes_$round.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        set pin [get_pins [escape_brackets $pin_name]]
        if {[get_property $pin direction] ne "output"} {
          set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        if {[llength $pin] == 1} {
          lappend drivers [get_full_name [[lindex $pin 0] instance]]
        }
      } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} $line]} {
        close $file
        error "unread line in $report: $line"
      }
    }
    close $file

    set progress 0
    foreach name [lsort -unique $drivers] {
      set inst [get_cells [escape_brackets $name]]
      set cell [get_name [get_property $inst liberty_cell]]
      if {![regexp {^([A-Z0-9]+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|SL|R)$} $cell -> base whole fraction fast flavour]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
        utl::warn FLW 163 "slew miss at the output of $name ($cell) left: no size to step to"
        continue
      }
      set drive [expr {$whole + ($fraction eq "" ? 0 : [string range $fraction 1 end] / 10.0 ** [string length [string range $fraction 1 end]])}]
      set next ""
      set next_drive 1e9
      foreach candidate [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_$flavour\$" $candidate_name -> size_whole size_fraction]} {
          continue
        }
        set size [expr {$size_whole + ($size_fraction eq "" ? 0 : [string range $size_fraction 1 end] / 10.0 ** [string length [string range $size_fraction 1 end]])}]
        set banned 0
        foreach pattern $eco_dont_use {
          if {[string match $pattern $candidate_name]} {
            set banned 1
          }
        }
        if {!$banned && $size > $drive && $size < $next_drive} {
          set next $candidate
          set next_drive $size
        }
      }
      if {$next eq ""} {
        utl::warn FLW 163 "slew miss at the output of $name ($cell) left: no size to step to"
        continue
      }
      replace_cell $inst $next
      lappend upsized "$name [get_name $next]"
      incr progress
    }
    utl::info FLW 164 "slew upsize round $round: [llength [lsort -unique $drivers]] drivers over the limit, $progress resized"
    if {$progress == 0} {
      break
    }
  }
  return $upsized
}
set upsized [slew_upsizes SS $slew_limit]
utl::info FLW 165 "[llength $upsized] drivers resized for slew: [join $upsized {, }]"

# Sizing and buffering, only where swaps left a miss. Buffer removal is left out, because merging two nets needs
# global routes of both, and the router holds none for the frozen nets.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
set setup_left [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_left [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 84 [format "after the swaps: setup %.1f ps, hold %.1f ps, %d electrical misses" \
  $setup_left $hold_left $misses]
if {$misses > 0 || $setup_left < 0 || $hold_left < 0} {
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_R]
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
}
hold_register_flavours 0
report_eco_timing eco_repaired {SS TT FF}

# Legalisation of the changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_cells $name]
      && [lindex [dict get $frozen_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new or rewired nets, and every net on a cell that moved or took another layout. A flavour
# twin has the same layout, so its wires stay.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_terminals $net])} {
    dict set touched $name 1
  }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $frozen_cells $name]} {
    lassign [dict get $frozen_cells $name] frozen_master location orient
    if {$frozen_master ne $master} {
      incr changed
    }
    if {[string map {_75t_SL _75t_L _75t_R _75t_L} $frozen_master] eq [string map {_75t_SL _75t_L _75t_R _75t_L} $master]
        && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name cell} $frozen_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 77 "$added cells added, $removed removed, $changed changed in master; [dict size $touched] nets to route again"

# Flavour swaps and new sizes of existing cells are written as a script, which flow/eco_swap.tcl applies to the
# frozen database. The global router's incremental update in this session took the wires and guides off every net
# of a swapped cell (61 nets in run E2), which the detailed router then could not route.
set swap_file $eco_dir/eco_swaps.tcl
file delete -force $swap_file $eco_dir/eco_placed.odb
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_terminals $net])} {
    incr rewired
  }
}
if {$added == 0 && $removed == 0 && $rewired == 0} {
  set swaps [open $swap_file w]
  set resized 0
  dict for {name cell} $frozen_cells {
    set master [[[$block findInst $name] getMaster] getName]
    set frozen_master [lindex $cell 0]
    if {$frozen_master eq $master} {
      continue
    }
    if {[string map {_75t_SL _75t_L _75t_R _75t_L} $frozen_master] eq [string map {_75t_SL _75t_L _75t_R _75t_L} $master]} {
      puts $swaps [list swap_flavour $name $master]
    } else {
      puts $swaps [list resize_cell $name $master]
      incr resized
    }
  }
  close $swaps
  utl::info FLW 85 "flavour swaps and $resized new sizes, written to $swap_file"
} else {
  global_route -end_incremental -congestion_report_file $eco_report_dir/eco_congestion.rpt
  set changes [frozen_layout_changes $block $frozen_db]
  if {[llength $changes] > 0} {
    utl::error FLW 78 "the ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
  }
  write_db $eco_dir/eco_placed.odb
}
