# Flavour swaps and new sizes found by flow/eco.tcl, applied to the frozen database. A flavour swap keeps every
# wire. A resized cell is legalised with every other cell locked, and its nets lose their wires and get new global
# routes, which flow/eco_route.tcl routes in detail. Nothing is done when flow/eco.tcl added or removed cells and
# wrote the placed database itself.
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

set swap_file $eco_dir/eco_swaps.tcl
if {[file exists $swap_file]} {
  read_db $frozen_db
  read_rvt_layouts
  set block [ord::get_db_block]
  set db [ord::get_db]

  proc swap_flavour {name master_name} {
    global block db
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 86 "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
  }
  set resized {}
  proc resize_cell {name master_name} {
    global resized
    lappend resized [list $name $master_name]
  }
  source $swap_file
  remove_fillers

  if {[llength $resized] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets {}
    foreach change $resized {
      lassign $change name master_name
      set inst [$block findInst $name]
      set master [$db findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 86 "cannot resize $name to $master_name"
      }
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $eco_report_dir/eco_congestion.rpt
    utl::info FLW 89 "[llength $resized] cells resized, [llength [lsort -unique $nets]] nets to route again"
  }

  set changes [frozen_layout_changes $block $frozen_db]
  if {[llength $changes] > 0} {
    utl::error FLW 87 "the ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
  }
  write_db $eco_dir/eco_placed.odb
} elseif {![file exists $eco_dir/eco_placed.odb]} {
  utl::error FLW 88 "flow/eco.tcl wrote neither $swap_file nor the placed database"
}
