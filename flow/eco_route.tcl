# Detailed routing of the nets that flow/eco.tcl changed, then fill and the ECO'd database
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl

read_db $eco_dir/eco_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router can stop with DRT-1231 on a pin that has lost its access point, on a net that the ECO did not touch
# (run C2: the SE pin of a flop 11 um from the nearest new cell), or leave a violation on a net that it kept as it
# was (C2: clknet_0_pclk against VDD). The make rule then lists that pin, or that net as net:NAME, in
# eco_route_victims.txt and runs this stage again, and the net loses its wires and keeps its guides.
set victim_nets {}
set victim_file $eco_dir/eco_route_victims.txt
if {[file exists $victim_file]} {
  set file [open $victim_file]
  foreach victim [split [string trim [read $file]] \n] {
    if {[string match net:* $victim]} {
      set net [[ord::get_db_block] findNet [string range $victim 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 94 "router victim $victim names no net"
      }
    } else {
      set slash [string last / $victim]
      set inst [[ord::get_db_block] findInst [string range $victim 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 91 "router victim $victim names no instance"
      }
      set net [[$inst findITerm [string range $victim [expr {$slash + 1}] end]] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend victim_nets [$net getName]
  }
  close $file
  utl::info FLW 92 "[llength [lsort -unique $victim_nets]] nets routed again: [join [lsort -unique $victim_nets]]"

  # A database written by this stage has no guides on the nets it held, so a victim from one (run E2, on the
  # closing database) takes the guides of the flow's final database, where its pins are the same. Without guides
  # the router left it unrouted and reported nothing.
  set unguided {}
  foreach name [lsort -unique $victim_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] > 0} {
    set flow_db [odb::dbDatabase_create]
    odb::read_db $flow_db $build_dir/6_final.odb
    set tech [ord::get_db_tech]
    foreach net $unguided {
      set source [[[$flow_db getChip] getBlock] findNet [$net getName]]
      if {$source eq "NULL" || [llength [$source getGuides]] == 0} {
        utl::error FLW 96 "router victim [$net getName] has no guides here or in $build_dir/6_final.odb"
      }
      foreach side [list $net $source] {
        set pins($side) [lsort [lmap iterm [$side getITerms] {
          list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
      }
      if {$pins($net) ne $pins($source)} {
        utl::error FLW 96 "router victim [$net getName] has other pins in $build_dir/6_final.odb"
      }
      foreach guide [$source getGuides] {
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} {
          set via_layer [$tech findLayer [$via_layer getName]]
        }
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
          [$guide isCongested]
      }
      array unset pins
    }
    odb::dbDatabase_destroy $flow_db
    utl::info FLW 97 "[llength $unguided] victim nets take the guides of $build_dir/6_final.odb"
  }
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

# Every net with two or more pins must have wires: the router reports no violation for a net it left unrouted.
set unrouted_after {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_after [$net getName]
  }
}
if {[llength $unrouted_after] > 0} {
  utl::error FLW 98 "[llength $unrouted_after] nets left without wires: [join [lrange $unrouted_after 0 9]]"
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
