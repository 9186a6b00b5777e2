# Detailed routing of lopburi_bank
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/7_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router stops after a fixed number of passes, so that the stage always writes its database. Whatever is left
# then stands in the report and goes to the repair stage on the routed database. The first pass of run R3 took
# 55 minutes on 12 threads and left 32,535 violations, most of them on M2 and M3, and R2's second pass was slower
# than its first. The router's last pass is numbered from 0 and the option takes no 0, so this stage writes its
# database after two passes (run R4: the router began its second pass at -droute_end_iter 1).
set first_route_passes 1
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -droute_end_iter $first_route_passes -verbose 1

# The kit's technology LEF holds no antenna rules, so this check has nothing to measure against; it is run so
# that a kit with rules reports here.
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $build_dir/8_route.odb
