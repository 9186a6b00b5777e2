# Settings of the ECO stages, read after flow/settings.tcl and flow/late_settings.tcl
#
# The stages serve two ECOs on a routed database. With ECO=closing they run the two-lane bank's closing ECO
# (flow/closing.tcl): on the kit as installed, it mends what the flow left on its final database and writes the
# closing folder, which holds the two-lane bank's signed-off database. Otherwise they run the late kit update's
# ECO into the eco folder, from the signed-off database: the two-lane bank's closing database, or the four-lane
# bank's final database (that bank is built on the updated kit, and its ECO is its closing ECO, flow/closing.tcl).
set closing_eco [expr {[info exists ::env(ECO)] && $::env(ECO) eq "closing"}]
if {[info exists ::env(ECO)] && $::env(ECO) ni {closing update}} {
  utl::error FLW 73 "ECO is closing or update, not $::env(ECO)"
}
if {$closing_eco} {
  set frozen_dir $build_dir
  set eco_dir $build_dir/closing
} elseif {[namespace exists ::lanes4]} {
  set frozen_dir $build_dir
  set eco_dir $build_dir/eco
} else {
  set frozen_dir $build_dir/closing
  set eco_dir $build_dir/eco
}
set frozen_db $frozen_dir/6_final.odb
set frozen_spef $frozen_dir/6_final.spef
set eco_report_dir $eco_dir/reports

# Repair margins, as in the stages before
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin

# Routing
# Up to five passes (the router numbers its last pass from 0), and it stops early once clean. Two left 14
# violations in run C2, where a net of the scan enable tree was routed again for a pin without access point.
set eco_route_passes 4

# The closing ECO keeps the kit as installed: its extraction rules (rcx_rules of flow/late_settings.tcl) and the
# flow's cell choice.
if {$closing_eco} {
  set eco_dont_use $repair_dont_use
} else {
  # Updated kit, written to the build folder by scripts/kit_update.py
  set kit_update_dir $build_dir/kit_update
  set rcx_rules $kit_update_dir/rcx_patterns.rules
  set banned_file $kit_update_dir/banned_cells.txt
  if {![file readable $banned_file] || ![file readable $rcx_rules]} {
    utl::error FLW 70 "the updated kit is missing from $kit_update_dir: run make kit-update"
  }
  set list_file [open $banned_file]
  set banned_cells [lsearch -all -inline -not [split [read $list_file] "\n"] {}]
  close $list_file
  if {[llength $banned_cells] == 0} {
    utl::error FLW 71 "$banned_file names no cell"
  }
  set eco_dont_use [concat $repair_dont_use $banned_cells]

  proc set_updated_wire_parasitics {} {
    global kit_update_dir
    source $kit_update_dir/layer_rc.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

# Timing by corner: setup, hold and electrical misses, and the two loops that the update squeezes most (the mark
# loop from DEC to the next read's DEC, and the tag compare into LKP)
proc report_eco_timing {name corners} {
  global eco_report_dir
  file mkdir $eco_report_dir
  set summary [open $eco_report_dir/$name.rpt w]
  foreach corner $corners {
    set prefix $eco_report_dir/${name}_$corner
    report_checks -path_delay max -group_path_count 20 -format end -scenes $corner > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format end -scenes $corner > ${prefix}_hold.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    set line [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    foreach {loop registers} {mark_loop u_decode.decision_*_reg tag_compare u_request.tag_row*_reg} {
      report_checks -path_delay max -from [get_cells $registers] -fields {capacitance} -digits 1 -scenes $corner \
        > ${prefix}_$loop.rpt
      set report [open ${prefix}_$loop.rpt]
      if {![regexp {(-?[0-9.]+)\s+slack} [read $report] -> slack]} {
        utl::error FLW 72 "no path from $registers in ${prefix}_$loop.rpt"
      }
      close $report
      append line ", $loop $slack"
    }
    set report [open ${prefix}_electrical.rpt]
    append line ", electrical misses [regexp -all {\(VIOLATED\)} [read $report]]"
    close $report
    puts $summary $line
  }
  close $summary
}

# What the ECO must leave alone, against the frozen database: outline, pins, macros and every other fixed cell,
# and the supply wiring. Returns the differences, at most a few of each kind.
proc frozen_layout_changes {block frozen_path} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_path
  set frozen [[$frozen_db getChip] getBlock]
  set changes {}

  foreach box {getDieArea getCoreArea} {
    set before [[$frozen $box] ll][[$frozen $box] ur]
    set after [[$block $box] ll][[$block $box] ur]
    if {$before ne $after} {
      lappend changes "$box $after, frozen $before"
    }
  }

  # Pins
  if {[llength [$block getBTerms]] != [llength [$frozen getBTerms]]} {
    lappend changes "[llength [$block getBTerms]] pins, frozen [llength [$frozen getBTerms]]"
  }
  foreach bterm [$frozen getBTerms] {
    set name [$bterm getName]
    set other [$block findBTerm $name]
    if {$other eq "NULL"} {
      lappend changes "pin $name removed"
      continue
    }
    foreach side [list $bterm $other] {
      set shapes($side) [list [[$side getNet] getName]]
      foreach bpin [$side getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes($side) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$shapes($bterm) ne $shapes($other)} {
      lappend changes "pin $name is $shapes($other), frozen $shapes($bterm)"
    }
  }

  # Macros, taps and other fixed cells
  foreach inst [$frozen getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set name [$inst getName]
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      lappend changes "fixed cell $name removed"
      continue
    }
    set before [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set after [list [[$other getMaster] getName] [$other getLocation] [$other getOrient] [$other getPlacementStatus]]
    if {$before ne $after} {
      lappend changes "fixed cell $name is $after, frozen $before"
    }
  }

  # Supply wiring
  foreach net [$frozen getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set other [$block findNet [$net getName]]
    if {$other eq "NULL"} {
      lappend changes "supply net [$net getName] removed"
      continue
    }
    foreach side [list $net $other] {
      set shapes($side) {}
      foreach swire [$side getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          lappend shapes($side) "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        }
      }
      set shapes($side) [lsort $shapes($side)]
    }
    if {$shapes($net) ne $shapes($other)} {
      set removed 0
      set added 0
      foreach shape $shapes($net) {
        if {[lsearch -sorted -exact $shapes($other) $shape] < 0} {
          incr removed
          set example "$shape removed"
        }
      }
      foreach shape $shapes($other) {
        if {[lsearch -sorted -exact $shapes($net) $shape] < 0} {
          incr added
          set example "$shape added"
        }
      }
      lappend changes "supply net [$net getName]: $removed shapes removed and $added added, for example $example"
    }
    array unset shapes
  }
  odb::dbDatabase_destroy $frozen_db
  return $changes
}
