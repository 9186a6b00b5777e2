# Settings and procedures of the stages on the routed database (flavour-swap repair, final stage, views and the
# late update's ECO), read after flow/settings.tcl and flow/late_settings.tcl. They are kept apart so that a change
# here redoes only those stages.
#
# On the routed database timing is repaired by flavour swaps alone. ASAP7's RVT, LVT and SLVT twins of a cell share
# their layout, so a swap leaves every wire in place and needs no routing. Setup takes SLVT twins (never an SLVT
# XOR or XNOR, see repair_dont_use), and hold takes RVT twins, which are slower: RVT appears only there.

set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
# Setup margin at SS (ps) that the swap repair after routing aims for, and hold margin at FF (ps) for the RVT swaps
set route_setup_margin 35
set route_hold_swap_margin 3
# A cell on a hold path is swapped to RVT only if its pins keep this much setup slack at SS (ps)
set hold_swap_setup_reserve 60

# Slew repair by flavour swaps: the driver of every pin within margin percent of the limit at one corner takes its
# SLVT twin, which drives the same wire faster and needs no routing. Flops and clock gates keep LVT.
set slew_limit 320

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


# Flops, clock gates and latches stay LVT, as the specification's flavour rule says. The resizer's flavour swap
# ignores the dont-use list, so they are marked dont-touch while it runs.
proc hold_register_flavours {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $hold
    }
  }
}

# Fill takes the flavour of the cells beside a gap, so every flavour in use needs its fill.
proc fill_by_flavour {} {
  global fill_cells
  set cells {}
  foreach cell $fill_cells {
    lappend cells $cell [string map {_75t_L _75t_SL} $cell] [string map {_75t_L _75t_R} $cell]
  }
  return $cells
}

# The RVT twins' layouts, added to a database that lacks them
proc read_rvt_layouts {} {
  global rvt_lef
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $rvt_lef
  }
}

# Liberty of the three flavours and the macros, for the given corners in one session
proc read_routed_libraries {corners} {
  global platform_dir macro_libs
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    # The RVT files are the LVT ones' twins by name, which leaves out the kit's second, later RVT file at FF.
    set lvt [cell_libs $corner LVT]
    set rvt [string map {_LVT_ _RVT_} $lvt]
    foreach lib [concat $lvt [cell_libs $corner SLVT] $rvt $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Hold repair by RVT swaps. For each endpoint under the margin at the hold corner, the data path's logic cells are
# tried from the endpoint back: the first LVT cell whose RVT twin exists and whose output keeps the reserve of
# setup slack is swapped. Rounds go on until no endpoint is under the margin or no cell can be swapped; a swap
# that leaves setup under the setup margin is undone. Returns the swapped instance names.
# Names of the flattened netlist hold bus brackets, which get_cells and get_pins read as patterns.
proc escape_brackets {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc hold_swaps {hold_corner margin setup_margin reserve} {
  set swapped {}
  set tried [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes $hold_corner -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }

    # Candidates by name, since a swap invalidates the paths found. The pins come endpoint first. Going back, the
    # data path ends at an input port, a register or a macro, and the clock network before it is never swapped.
    set candidates {}
    foreach end $ends {
      set drivers {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[$pin is_top_level_port]} {
          break
        }
        set libcell [[$pin instance] liberty_cell]
        if {$libcell eq "NULL"} {
          break
        }
        set cell [get_name $libcell]
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $cell] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} {
          break
        }
        if {[$pin is_driver] && [string match *_ASAP7_75t_L $cell]} {
          lappend drivers [list [get_full_name [$pin instance]] [get_full_name $pin] $cell]
        }
      }
      lappend candidates $drivers
    }

    set progress 0
    foreach drivers $candidates {
      foreach driver $drivers {
        lassign $driver name pin_name cell
        if {[dict exists $tried $name]} {
          continue
        }
        set twin_cell [get_lib_cells -quiet */[string map {_75t_L _75t_R} $cell]]
        if {[llength $twin_cell] == 0} {
          continue
        }
        dict set tried $name 1
        set slack [get_property [get_pins [escape_brackets $pin_name]] slack_max]
        if {$slack eq "" || $slack < $reserve} {
          continue
        }
        set inst [get_cells [escape_brackets $name]]
        replace_cell $inst [lindex $twin_cell 0]
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
          continue
        }
        lappend swapped $name
        incr progress
        break
      }
    }
    utl::info FLW 47 "hold swap round $round: [llength $ends] endpoints under $margin ps, $progress swapped"
    if {$progress == 0} {
      break
    }
  }
  return $swapped
}
