# Settings of the stages from the clock tree on, read after flow/settings.tcl by the tree, repair, routing and
# final stages. They are kept apart so that a change here redoes only those stages, not synthesis and placement.

# Clock tree
# Trunk and branches, stage lengths and band margin in um
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_stage 100
set clock_branch_buffer BUFx16f_ASAP7_75t_L
set clock_branch_stage 45
set clock_band_margin 2.0
# Taps, sub-taps and leaves, spans in um. ICGx3 and BUFx3 have the same delay table at SS, so the gated and ungated
# leaves match.
set clock_tap_buffer BUFx16f_ASAP7_75t_L
set clock_tap_fanout 8
set clock_subtap_buffer BUFx12_ASAP7_75t_L
set clock_subtap_size 10
set clock_subtap_span 60
set clock_gate_cell ICGx3_ASAP7_75t_L
set clock_leaf_buffer BUFx3_ASAP7_75t_L
set clock_leaf_size 16
set clock_leaf_span 24
set clock_macro_buffer BUFx8_ASAP7_75t_L
# pclk tree, and the clock wires' estimate for every stage
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# Hold delay chains aim this far past zero at FF (ps), plus 4 ps for the chain step. At 10 ps the margin alone
# cost about one buffer at each of 8,000 pins in run R2; what routing takes back is mended on the routed database.
set hold_margin 4
set setup_margin 5
# Before detailed routing: hold margin at FF (ps) and slew and load margins (%)
set route_hold_margin 10
set route_slew_margin 20
set route_cap_margin 20

# Routing and final stage
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules
set routing_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Port budgets
# The SDC takes as the reference of every port budget the register nearest the tree's mean arrival, picked on the
# parasitics that the session holds when it is read. Read before any, the pick differs from sign-off's, which is
# made on extracted wires: on run L3's routed database by 11.5 ps at FF (+5.5 ps of hold at scan_in[8] in the flow,
# -6.0 ps at sign-off), and on run R8's two-lane database by 19 ps at cmd_fill (+6.5 ps at global route, -12.3 ps at
# sign-off). Once the tree is built the wires are therefore estimated, or extracted on a routed database, first.
proc read_flow_constraints {} {
  global design rcx_rules build_dir
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[routed_database]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rcx_rules
      write_spef $build_dir/reference_pick.spef
      foreach corner [sta::scenes] {
        read_spef -corner $corner $build_dir/reference_pick.spef
      }
    } else {
      estimate_parasitics -placement
    }
  }
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival pclk] -add_delay [get_ports scan_en]
}

proc routed_database {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      return [expr {[$net getWire] ne "NULL"}]
    }
  }
  return 0
}
