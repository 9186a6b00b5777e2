# Clock tree of lopburi_bank: clock gate clones, the root buffer, the tree and the macros' clock pins
source flow/settings.tcl
source flow/late_settings.tcl

read_db $build_dir/5_place.odb
read_corner_libraries
set_wire_parasitics
read_flow_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gate clones
# A gate whose registers spread along the strip (the fill data stages span about 290 um) would need a long tree
# of its own below it, and the tree builder then delays every other register to match. Each such gate is cloned
# so that every copy clocks the registers of one stretch of the strip, with the same enable and test enable.
proc sink_x {iterm} {
  return [lindex [[$iterm getInst] getLocation] 0]
}
set gate_span_dbu [expr {round($clock_gate_span * $dbu)}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lsort -command {apply {{a b} {expr {[sink_x $a] - [sink_x $b]}}}} \
    [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {[sink_x [lindex $sinks end]] - [sink_x [lindex $sinks 0]] <= $gate_span_dbu} continue
  set groups {}
  set group {}
  foreach iterm $sinks {
    if {[llength $group] && [sink_x $iterm] - [sink_x [lindex $group 0]] > $gate_span_dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
  }
  lappend groups $group
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 31 "$clones clock gate clones"
detailed_placement

# Macro clock pins
# The tree builder would give the 22 macros a tree of their own, balanced apart from the registers'. They are taken
# off the clock net here and joined to the nearest register leaf after the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# Root buffer at the middle of the strip
# clk enters at the west end. The wire from the port to the middle carries no sink, so the tree below the root
# buffer starts at one point for both halves.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set root [odb::dbInst_create $block $root_master clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
set ::root_net $root_net
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set net_pins($iterm) 1
}
foreach iterm [array names net_pins] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# Tree
# Clock wires are estimated on M5, the middle of the clock layers, instead of the kit's generic clock RC.
set_wire_rc -clock -layer $clock_wire_layer
# The builder counts each clock gate's own tree as insertion delay and builds the gates a tree apart from the
# registers'. With -no_insertion_delay the gates became sinks beside the registers under the same leaves, and a
# trim chain at such a leaf then delayed the gates' branches twice: in run R3, 6,469 data pins missed hold at FF
# by up to 152 ps, against 2,435 by up to 57 ps with the builder's split.
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load

# Macros on the register tree
# Each macro clock pin gets a buffer of its own beside the nearest register leaf of the ungated tree. It is driven
# from some levels above that leaf, never above the root buffer, so that it starts early enough for the advance
# that the trim below gives the macros, without loading the leaf's registers. In run R3 one level left 17 of 22
# macros later than their target; two left 6, but the longer wire from the higher net to the buffer took back
# the gain, and 3,044 data pins missed hold against 2,435.
proc on_root_tree {inst root_net} {
  while {1} {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq $root_net} {
      return 1
    }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DFF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
  if {[clocks_registers [[$inst findITerm Y] getNet]] && [on_root_tree $inst $root_net]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 30 "no register leaf on the ungated clock tree"
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set report [open $report_dir/cts_macro_clocks.rpt w]
set index 0
foreach {iterm old_net} $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap_net [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_tap_levels} {incr level} {
    set parent [$tap_net getFirstOutput]
    if {$parent eq "NULL" || $tap_net eq $root_net || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      break
    }
    set tap_net [[[$parent getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro_$index]
  set buffer_net [odb::dbNet_create $block clock_macro_net_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  incr index
  puts $report [format "%-50s %-24s %6.1f um" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
close $report

# Registers on the trunk
# The builder now and then leaves a register on the net of a trunk buffer far from it: in run R4,
# g_column[17].u_column.row_a[0]_reg sat 113 um from clkbuf_3_7_0, had 128 ps of clock slew at TT against 60,
# and lay below no branch that the trim below could measure. Each such register moves to the nearest leaf buffer of
# the ungated tree.
set leaf_buffers [lmap inst $leaves {expr {[string match clkbuf_leaf_* [$inst getName]] ? $inst : [continue]}}]
set moved 0
foreach trunk $leaves {
  if {[string match clkbuf_leaf_* [$trunk getName]]} continue
  foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaf_buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 35 "$moved registers moved from trunk buffers to their nearest leaf"

# Latency trim
# The tree builder balances the 300 gated branches against the ungated tree only roughly: at SS the branches'
# mean latencies spread over about 120 ps while the registers within a branch lie within a few ps. Each branch,
# ungated leaf and macro buffer is therefore delayed by a chain of buffers at its input, so that its mean latency
# comes to that of the latest one. The macros are brought to that latency less an advance: their inputs need 50 ps
# of hold by their timing views, which would otherwise take a delay chain at each of about 1,700 macro inputs.
# In run R3 the macro inputs kept 63 ps of setup slack at worst after this tree, before any repair.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
proc branch_head {iterm} {
  set net [$iterm getNet]
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name] || [string match clock_macro_* [$driver getName]]} {
      return $driver
    }
    if {[string match clkbuf_leaf_* [$driver getName]] && [on_root_tree $driver $::root_net]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}
set arrivals [::clock_arrival::latencies]
set headless {}
foreach {pin corners} [dict get $arrivals clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set head [expr {$iterm eq "NULL" ? "" : [branch_head $iterm]}]
  if {$head eq ""} {
    lappend headless [get_full_name $pin]
    continue
  }
  dict lappend branch_latency $head [dict get $corners SS]
}
if {[llength $headless]} {
  utl::warn FLW 34 "[llength $headless] clock pins below no gate, leaf or macro buffer are not trimmed:\
    [lrange $headless 0 9]"
}
set latest 0.0
foreach head [dict keys $branch_latency] {
  set values [dict get $branch_latency $head]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set branch_mean $head $mean
  set latest [expr {max($latest, $mean)}]
}
set trim_master [[ord::get_db] findMaster $trim_buffer]
set trimmed 0
set inserted 0
set late_macros 0
dict for {head mean} $branch_mean {
  set target [expr {$latest * 1e12}]
  if {[string match clock_macro_* [$head getName]]} {
    set target [expr {$target - $macro_clock_advance_ps}]
    if {$mean * 1e12 > $target + $trim_step_ps / 2.0} {
      incr late_macros
    }
  }
  set stages [expr {int(round(($target - $mean * 1e12) / $trim_step_ps))}]
  if {$stages < 1} continue
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? [$head findITerm CLK] : [$head findITerm A]}]
  set net [$input getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trim_master clock_trim_$inserted]
    set trim_net [odb::dbNet_create $block clock_trim_net_$inserted]
    $trim_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trim_net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    set net $trim_net
    incr inserted
  }
  $input disconnect
  $input connect $net
  incr trimmed
}
utl::info FLW 32 "[dict size $branch_mean] branches, latest mean [format %.1f [expr {$latest * 1e12}]] ps at SS,\
  $trimmed trimmed with $inserted buffers, $late_macros macro clocks later than their target"
detailed_placement

write_db $build_dir/6_1_tree.odb
