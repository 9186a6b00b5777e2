# Flavour swaps found by flow/route_repair.tcl, applied to the routed database with its patches intact
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

read_db $build_dir/8_route.odb
read_rvt_layouts
set block [ord::get_db_block]
set db [ord::get_db]

proc swap_flavour {name master_name} {
  global block db
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 44 "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
}
source $build_dir/8_1_swaps.tcl

write_db $build_dir/8_1_repair.odb
