# Four-lane settings of the stages on the routed database, read by flow/lanes4_stage.tcl after flow/route_settings.tcl

# Slew repair by flavour swaps
# Routing left 7 pins of run L3 over the 0.32 ns limit at SS. The worst, 0.3293 ns, hang on u_decode.val_mark[8]: an
# INVx2 drives 16 loads over 130 um, and the global route's estimate had 0.317 ns, which the setup repair there was
# free to use up to the limit. The routed repair therefore swaps the driver of every pin within the margin of the
# limit to its SLVT twin (slew_swaps in flow/route_settings.tcl).
set route_slew_swap_margin 10

# The routed repair of the four-lane bank takes the slew swaps after the setup swaps and ahead of its hold swaps,
# which check setup again after each swap.
if {[info procs route_hold_swaps] ne ""} {
  rename route_hold_swaps {}
}
rename hold_swaps route_hold_swaps
proc hold_swaps {args} {
  global slew_limit route_slew_swap_margin
  set swapped [slew_swaps SS $slew_limit $route_slew_swap_margin]
  utl::info FLW 52 "[llength $swapped] drivers swapped to SLVT for slew"
  return [route_hold_swaps {*}$args]
}
