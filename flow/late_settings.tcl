# Settings of the stages from the clock tree on, read after flow/settings.tcl by the tree, repair, routing and
# final stages. They are kept apart so that a change here redoes only those stages, not synthesis and placement.

# Clock tree
# The root buffer stands at the middle of the strip, so that both halves of the tree start from the same point.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# A clock gate is cloned when its registers spread wider than this along the strip (um).
set clock_gate_span 60
set macro_clock_buffer BUFx4_ASAP7_75t_L
# Branch latencies are trimmed with chains of this buffer, about one step of delay each at SS.
set trim_buffer BUFx2_ASAP7_75t_L
set trim_step_ps 18
# The macros' clock pins are trimmed to this much before the registers' latency at SS (ps).
set macro_clock_advance_ps 70
# Levels of the tree above its nearest register leaf from which a macro's clock buffer is driven
set macro_tap_levels 1
# Hold delay chains aim this far past zero at FF (ps), plus 4 ps for the chain step. At 10 ps the margin alone
# cost about one buffer at each of 8,000 pins in run R2; what routing takes back is mended on the routed database.
set hold_margin 4
set setup_margin 5

# Routing and final stage
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules
set routing_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
