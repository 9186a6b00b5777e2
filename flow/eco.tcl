# ECO of lopburi_bank for the late kit update, on the frozen routed database: banned cells replaced, timing
# repaired under the updated parasitics, the changed cells legalised and their nets routed again globally.
# flow/eco_route.tcl then routes them in detail.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/eco_settings.tcl

read_db $frozen_db

# All three corners are loaded, so that hold is repaired at each, as sign-off times it.
source $platform_dir/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [cell_libs $corner {LVT SLVT}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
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

# Repair
# Buffer removal is left out, because merging two nets needs global routes of both, and the router holds none
# for the frozen nets.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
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
    if {[string map {_SL _L} $frozen_master] eq [string map {_SL _L} $master]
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

global_route -end_incremental -congestion_report_file $eco_report_dir/eco_congestion.rpt

set changes [frozen_layout_changes $block $frozen_db]
if {[llength $changes] > 0} {
  utl::error FLW 78 "the ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
}
write_db $eco_dir/eco_placed.odb
