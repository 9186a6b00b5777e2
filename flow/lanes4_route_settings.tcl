# Four-lane settings of the stages on the routed database, read by flow/lanes4_stage.tcl after flow/route_settings.tcl

# Slew repair by flavour swaps
# Routing left 7 pins of run L3 over the 0.32 ns limit at SS. The worst, 0.3293 ns, hang on u_decode.val_mark[8]: an
# INVx2 drives 16 loads over 130 um, and the global route's estimate had 0.317 ns, which the setup repair there was
# free to use up to the limit. The routed repair therefore swaps the driver of every pin within the margin of the
# limit to its SLVT twin, which drives the same wire faster and needs no routing. Flops and clock gates keep LVT.
set slew_limit 320
set route_slew_swap_margin 10

proc slew_swaps {corner limit margin {name route_slew_swaps}} {
  global report_dir repair_dont_use
  set target [expr {$limit * (1 - $margin / 100.0)}]
  set_max_transition $target [current_design]
  set swapped {}
  for {set round 1} {$round <= 5} {incr round} {
    set report $report_dir/${name}_$round.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        set pin [get_pins [escape_brackets $pin_name]]
        if {[get_property $pin direction] ne "output"} {
          set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        if {[llength $pin] == 1} {
          lappend drivers [get_full_name [[lindex $pin 0] instance]]
        }
      } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} $line]} {
        close $file
        error "unread line in $report: $line"
      }
    }
    close $file

    set progress 0
    foreach name [lsort -unique $drivers] {
      set inst [get_cells [escape_brackets $name]]
      set cell [get_name [get_property $inst liberty_cell]]
      if {![regexp {_ASAP7_75t_(L|R)$} $cell] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
        continue
      }
      set twin [regsub {_75t_(L|R)$} $cell _75t_SL]
      set banned 0
      foreach pattern $repair_dont_use {
        if {[string match $pattern $twin]} {
          set banned 1
        }
      }
      set twin_cell [get_lib_cells -quiet */$twin]
      if {$banned || [llength $twin_cell] == 0} {
        continue
      }
      replace_cell $inst [lindex $twin_cell 0]
      lappend swapped $name
      incr progress
    }
    utl::info FLW 51 "slew swap round $round: [llength [lsort -unique $drivers]] drivers within $margin% of the limit, $progress swapped"
    if {$progress == 0} {
      break
    }
  }
  set_max_transition $limit [current_design]
  return $swapped
}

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
