# Detailed routing of the nets that flow/eco.tcl changed, then fill and the ECO'd database
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $eco_dir/eco_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router can stop with DRT-1231 on a pin that has lost its access point, on a net that the ECO did not touch
# (run C2: the SE pin of a flop 11 um from the nearest new cell). The make rule then lists that pin in
# eco_route_victims.txt and runs this stage again, and the pin's net loses its wires and keeps its guides.
set victim_nets {}
set victim_file $eco_dir/eco_route_victims.txt
if {[file exists $victim_file]} {
  set file [open $victim_file]
  foreach pin_name [split [string trim [read $file]] \n] {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 91 "router victim $pin_name names no instance"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend victim_nets [$net getName]
  }
  close $file
  utl::info FLW 92 "[llength $victim_nets] nets routed again for pins without access points"
}

# Only the nets that flow/eco.tcl left without wires are routed. Every other net loses its guides, so that the
# router takes its wires as they are. With all guides kept, the router took every net through track assignment
# again and held 35 GB an hour into its first pass.
set held 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr held
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 90 "$held routed nets kept as they are, $unrouted nets to route"
# An ECO of flavour swaps alone leaves no net to route, and the router is then not started.
if {$unrouted > 0} {
  detailed_route -output_drc $eco_report_dir/eco_route_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
  set file [open $eco_report_dir/eco_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    utl::error FLW 93 "$violations routing violations left after the ECO's routing, see $eco_report_dir/eco_route_drc.rpt"
  }
}

# Fill by flavour, as in the final stage
filler_placement [fill_by_flavour]
global_connect
check_placement -verbose

set changes [frozen_layout_changes [ord::get_db_block] $frozen_db]
if {[llength $changes] > 0} {
  utl::error FLW 79 "the ECO changed what is frozen: [join [lrange $changes 0 9] {; }]"
}

# The database and DEF are written here, and extraction is left to flow/eco_final.tcl, because
# extract_parasitics drops the router's patches.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_pg.v
