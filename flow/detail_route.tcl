# Detailed routing of lopburi_bank
source flow/settings.tcl

read_db $build_dir/7_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -droute_end_iter 64 \
  -verbose 1

write_db $build_dir/8_route.odb
