# Flavour swaps found by flow/eco.tcl, applied to the frozen database with its wires intact. Nothing is done when
# flow/eco.tcl changed more than flavours and wrote the placed database itself.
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
  source $swap_file
  remove_fillers

  set changes [frozen_layout_changes $block $frozen_db]
  if {[llength $changes] > 0} {
    utl::error FLW 87 "the ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
  }
  write_db $eco_dir/eco_placed.odb
} elseif {![file exists $eco_dir/eco_placed.odb]} {
  utl::error FLW 88 "flow/eco.tcl wrote neither $swap_file nor the placed database"
}
