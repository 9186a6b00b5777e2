# Detailed routing of lopburi_bank
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/7_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router runs to its end. Run R5 stopped it after two passes with 6,095 violations left, most of them M6
# spacing at the pads of the stacks from every rail, which the grid no longer has. Its table after each pass is in
# the log.
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1

# The kit's technology LEF holds no antenna rules, so this check has nothing to measure against; it is run so
# that a kit with rules reports here.
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $build_dir/8_route.odb
