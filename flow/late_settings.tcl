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
