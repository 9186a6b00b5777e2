# Decode unit placement, wires, mark loop slack and power for the database in ODB
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "ODB does not name a database"
}
file mkdir $report_dir
set report [open $report_dir/decode_spread.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

# Database, libraries and constraints
# TT is read beside the two sign-off corners for the power figure. SS and FF are the same libraries that
# read_corner_libraries reads, so the SS slacks match a session of the flow.
read_db $::env(ODB)
read_routed_libraries {SS TT FF}
set_wire_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
say "database $::env(ODB)"

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Decode block, the widest gap between two column pairs
set data_macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $data_master ? $inst : [continue]}}]]
if {[llength $data_macros] < 4 || [llength $data_macros] % 2} {
  fail "[llength $data_macros] data macros do not make column pairs"
}
set pairs {}
foreach {west east} $data_macros {
  lappend pairs [list [[$west getBBox] xMin] [[$east getBBox] xMax]]
}
set decode_left 0
set decode_right 0
for {set index 1} {$index < [llength $pairs]} {incr index} {
  set left [lindex $pairs $index-1 1]
  set right [lindex $pairs $index 0]
  if {$right - $left > $decode_right - $decode_left} {
    set decode_left $left
    set decode_right $right
  }
}
set block_area [expr {($decode_right - $decode_left) * double([$core dy])}]
say "decode block x [um $decode_left] to [um $decode_right] um over the core height,\
  [format %.0f [expr {$block_area / $dbu / $dbu}]] um2"

# Cell groups by instance name
proc plain {name} {
  string map {\\ {}} $name
}

set groups {}
set decode_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  if {[regexp {^u_decode\.g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
    dict lappend groups "lane $lane" $inst
  }
  if {[string match u_decode.* $name]} {
    dict lappend groups "decode unit" $inst
    dict set decode_cells $inst 1
    if {[regexp {^u_decode\.(decision_|bypass_reg|g_held_view\.held_view)} $name] && [string match *_reg $name]} {
      dict lappend groups "decision registers" $inst
    }
  } elseif {[string match u_erasure_map.* $name]} {
    dict lappend groups "map control" $inst
    if {[string match u_erasure_map.dec_view*_reg $name]} {
      dict lappend groups "map view register" $inst
    }
  }
}
set lanes [lsort [lmap group [dict keys $groups] {expr {[string match "lane *" $group] ? $group : [continue]}}]]
if {![llength $lanes]} {
  fail "no cell of a decode lane (u_decode.g_lane\[*\].u_lane)"
}
foreach group {"decode unit" "map control" "map view register" "decision registers"} {
  if {![dict exists $groups $group]} {
    fail "no cell of the $group"
  }
}

# Signal nets by the units they join
# Cells without a unit prefix were added by the flow (repair, hold and port buffers) or sit at the top level. A
# cluster of them that meets no unit but the decode unit is counted with it.
proc unit_of {inst} {
  if {[regexp {^(u_[a-z_]+|g_column)\W} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

proc root {cell} {
  global parent
  set top $cell
  while {[dict get $parent $top] ne $top} {
    set top [dict get $parent $top]
  }
  while {$cell ne $top} {
    set next [dict get $parent $cell]
    dict set parent $cell $top
    set cell $next
  }
  return $top
}

set parent {}
set signal_nets {}
set clock_nets 0
set enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set units {}
  set loose {}
  set clock 0
  set enable 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock 1
    } elseif {[$mterm getName] eq "SE"} {
      set enable 1
    }
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit eq ""} {
      lappend loose $inst
    } else {
      dict set units $unit 1
    }
  }
  if {[llength [$net getBTerms]]} {
    dict set units ports 1
  }
  if {$clock || $enable} {
    if {$clock && [dict exists $units u_decode]} {
      incr clock_nets
    } elseif {[dict exists $units u_decode]} {
      incr enable_nets
    }
    continue
  }
  if {![llength $loose] && ![dict exists $units u_decode]} continue
  foreach inst $loose {
    if {![dict exists $parent $inst]} {
      dict set parent $inst $inst
    }
  }
  foreach inst [lrange $loose 1 end] {
    set first [root [lindex $loose 0]]
    set other [root $inst]
    if {$first ne $other} {
      dict set parent $other $first
    }
  }
  lappend signal_nets [list $net [dict keys $units] $loose]
}
set cluster_units {}
foreach entry $signal_nets {
  lassign $entry net units loose
  if {[llength $loose]} {
    set top [root [lindex $loose 0]]
    foreach unit $units {
      dict set cluster_units $top $unit 1
    }
  }
}
dict for {inst -} $parent {
  set top [root $inst]
  if {[dict exists $cluster_units $top] && [dict keys [dict get $cluster_units $top]] eq "u_decode"} {
    dict lappend groups "decode flow cells" $inst
    dict set decode_cells $inst 1
  }
}
if {![dict exists $groups "decode flow cells"]} {
  dict set groups "decode flow cells" {}
}

# a. Placement
say ""
say "a. Placement"
say [format "%-20s %6s %9s %-29s %8s %-15s" group cells "area um2" "bounding box (um)" "in block" "centroid (um)"]
set lane_area 0.0
set rows [concat $lanes {"decode unit" "decode flow cells" "decision registers" "map control" "map view register"}]
foreach group $rows {
  set insts [dict get $groups $group]
  if {$group eq "decode flow cells" && ![llength $insts]} {
    say "no flow cell serves the decode unit alone"
    continue
  }
  set area 0.0
  set inside 0.0
  set sum_x 0.0
  set sum_y 0.0
  set x_min [$core xMax]
  set y_min [$core yMax]
  set x_max [$core xMin]
  set y_max [$core yMin]
  foreach inst $insts {
    set box [$inst getBBox]
    set size [expr {double([$box getDX]) * [$box getDY]}]
    set area [expr {$area + $size}]
    set overlap [expr {min([$box xMax], $decode_right) - max([$box xMin], $decode_left)}]
    if {$overlap > 0} {
      set inside [expr {$inside + double($overlap) * [$box getDY]}]
    }
    set sum_x [expr {$sum_x + $size * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $size * ([$box yMin] + [$box yMax]) / 2.0}]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  if {$area <= 0} {
    fail "the $group has no area"
  }
  if {$group in $lanes} {
    set lane_area [expr {$lane_area + $area}]
  }
  dict set group_area $group [expr {$area / $dbu / $dbu}]
  say [format "%-20s %6d %9.1f %-29s %7.1f%% %-15s" $group [llength $insts] [expr {$area / $dbu / $dbu}] \
    "[um $x_min] [um $y_min] [um $x_max] [um $y_max]" [expr {100.0 * $inside / $area}] \
    "[um [expr {$sum_x / $area}]] [um [expr {$sum_y / $area}]]"]
}

# Block density and the lanes' own width at the plan's density
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set overlap [expr {min([$box xMax], $decode_right) - max([$box xMin], $decode_left)}]
  if {$overlap > 0} {
    set used [expr {$used + double($overlap) * [$box getDY]}]
  }
}
set lane_um2 [expr {$lane_area / $dbu / $dbu}]
set core_height [expr {[$core dy] / double($dbu)}]
say "decode block holds [format %.0f [expr {$used / $dbu / $dbu}]] um2 of cells,\
  density [format %.1f [expr {100.0 * $used / $block_area}]]%"
say "lanes [format %.1f $lane_um2] um2, at $decode_density over the core height\
  [format %.2f [expr {$lane_um2 / $decode_density / $core_height}]] um wide"

# Parasitics from the database's routing
if {[grt::have_routes]} {
  set estimate global_routing
} else {
  set estimate placement
}
estimate_parasitics -$estimate

# b. Wires
# The global route's lengths are read back from the router's own net report, which needs the estimate above to
# have loaded the routes.
if {[grt::have_detailed_route $block]} {
  set wire_source "detailed-route wires"
  set global_flag 0
  set detailed_flag 1
} elseif {[grt::have_routes]} {
  set wire_source "global-route guides"
  set global_flag 1
  set detailed_flag 0
} else {
  fail "the database holds neither detailed nor global routes"
}
set decode_nets {}
foreach entry $signal_nets {
  lassign $entry net units loose
  set inside [expr {"u_decode" in $units}]
  set ends [lmap unit $units {expr {$unit eq "u_decode" ? [continue] : $unit}}]
  foreach inst $loose {
    if {[dict exists $decode_cells $inst]} {
      set inside 1
    } elseif {"cells of no unit" ni $ends} {
      lappend ends "cells of no unit"
    }
  }
  if {$inside} {
    dict set decode_nets $net $ends
  }
}
suppress_message GRT 237
proc route_lengths {nets file} {
  grt::create_wl_report_file $file 0
  foreach net $nets {
    grt::report_net_wire_length $net $::global_flag $::detailed_flag 0 $file
  }
  set lengths {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {![regexp {^\S+: (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
      fail "unparsed line in $file: $line"
    }
    dict set lengths [plain $name] $length
  }
  close $stream
  return $lengths
}
set lengths [route_lengths [dict keys $decode_nets] $report_dir/decode_spread_lengths.csv]
set unrouted {}
set totals {}
dict for {net ends} $decode_nets {
  set name [plain [$net getName]]
  if {![dict exists $lengths $name]} {
    lappend unrouted $name
    continue
  }
  set length [dict get $lengths $name]
  set kinds [expr {[llength $ends] ? [concat between [lmap end $ends {string cat "to " $end}]] : "internal"}]
  foreach kind $kinds {
    dict incr totals "$kind nets"
    if {![dict exists $totals "$kind um"]} {
      dict set totals "$kind um" 0.0
    }
    dict set totals "$kind um" [expr {[dict get $totals "$kind um"] + $length}]
  }
}
if {![dict exists $totals "internal nets"] || ![dict exists $totals "between nets"]} {
  fail "no routed decode net of one kind, internal or between"
}
say ""
say "b. Signal wires of the decode unit and its flow cells, from the $wire_source"
say "   $clock_nets clock nets and $enable_nets scan-enable nets left out"
say [format "%-28s %6s %10s %8s" nets count "length um" "mean um"]
foreach kind [concat internal between [lsort [lmap key [dict keys $totals] \
  {expr {[regexp {^(to .*) nets$} $key -> kind] ? $kind : [continue]}}]]] {
  set count [dict get $totals "$kind nets"]
  set length [dict get $totals "$kind um"]
  say [format "%-28s %6d %10.0f %8.1f" $kind $count $length [expr {$length / $count}]]
}
say "a net between the unit and several others counts once in 'between' and once under each 'to' row"
if {[llength $unrouted]} {
  say "[llength $unrouted] decode nets have no route and no length, for example [lindex $unrouted 0]"
}

# c. Mark loop and tag compare at SS
# The loop runs from each lane's DEC terms through the decision registers and the map's view logic back into
# DEC. The decision of one read reaches the next read's DEC through the view, or through the bypass when the
# read is one slot behind.
proc lane_cells {lane stages} {
  set patterns {}
  foreach stage $stages {
    lappend patterns "u_decode.g_lane?$lane?.u_lane.${stage}*_reg"
  }
  get_cells $patterns
}
set view_register [get_cells {u_erasure_map.dec_view*_reg}]
set decision_registers [get_cells {u_decode.decision_*_reg u_decode.bypass_reg u_decode.g_held_view.held_view*_reg}]
set loop {}
foreach group $lanes {
  set lane [lindex $group 1]
  lappend loop "$group terms to decision" [list [lane_cells $lane {pre_q dec_q}] $decision_registers]
  lappend loop "view to $group DEC" [list $view_register [lane_cells $lane dec_q]]
}
lappend loop "view to decision" [list $view_register $decision_registers]
lappend loop "bypass to DEC" [list [get_cells {u_decode.decision_mark*_reg u_decode.bypass_reg}] \
  [get_cells {u_decode.g_lane*.u_lane.dec_q*_reg}]]
lappend loop "decision to view" [list $decision_registers $view_register]
lappend loop "PRE row to view" [list [get_cells {u_decode.pre_*_reg}] $view_register]
lappend loop "all into view" [list {} $view_register]
lappend loop "tag compare into LKP" [list [get_cells {u_request.tag_*_reg}] [get_cells {u_request.*_reg}]]

proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_paths {loop} {
  set found {}
  foreach {name ends} $loop {
    lassign $ends from to
    if {[llength $from]} {
      set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack -scenes SS]
    } else {
      set paths [find_timing_paths -to $to -path_delay max -group_path_count 1 -sort_by_slack -scenes SS]
    }
    if {![llength $paths]} {
      fail "no timed path for $name"
    }
    set path [lindex $paths 0]
    set nets {}
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      foreach net [get_nets -quiet -of_objects $pin] {
        set db_net [sta::sta_to_db_net $net]
        if {![clock_net $db_net]} {
          dict set nets $db_net 1
        }
      }
    }
    dict set found $name [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [expr {[dict size $cells] - 2}] [dict keys $nets]]
  }
  return $found
}
set default_slack [worst_paths $loop]

# d. Power of the decode unit at TT, default activity, before the capacitance changes
set power_cells [get_cells u_decode.*]
if {[llength $power_cells] != [llength [dict get $groups "decode unit"]]} {
  fail "STA finds [llength $power_cells] decode cells, the database [llength [dict get $groups "decode unit"]]"
}
set internal 0.0
set switching 0.0
set leakage 0.0
foreach inst $power_cells {
  lassign [sta::instance_power $inst [sta::find_scene TT]] inst_internal inst_switching inst_leakage
  set internal [expr {$internal + $inst_internal}]
  set switching [expr {$switching + $inst_switching}]
  set leakage [expr {$leakage + $inst_leakage}]
}
if {!($internal + $switching > 0)} {
  fail "the decode unit shows no dynamic power at TT"
}
lassign [sta::design_power [sta::find_scene TT]] design_internal design_switching design_leakage

# Wire capacitance of M1 to M7 up by a tenth, resistance kept
set scaled_layers 0
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance \
    capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.1 * $capacitance}]
    incr scaled_layers
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance \
    capacitance]} {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {1.1 * $capacitance}]
  }
}
close $rc_file
if {$scaled_layers != 7} {
  fail "setRC.tcl gave $scaled_layers of the layers M1 to M7"
}
estimate_parasitics -$estimate
set scaled_slack [worst_paths $loop]

# Route length of each worst path's nets
set path_nets {}
dict for {name figures} $default_slack {
  foreach net [lindex $figures 4] {
    dict set path_nets $net 1
  }
}
set path_lengths [route_lengths [dict keys $path_nets] $report_dir/decode_spread_path_lengths.csv]

say ""
say "c. Worst setup slack at SS (ps), parasitics by estimate_parasitics -$estimate"
say "   the worst path with the default RC, its cells between the registers and the route length of its nets"
say [format "%-26s %8s %8s %7s %6s %8s  %s" paths default "C x1.1" change cells "wire um" "start -> end"]
set loop_default {}
set loop_scaled {}
foreach {name ends} $loop {
  lassign [dict get $default_slack $name] slack from to cells nets
  set scaled [lindex [dict get $scaled_slack $name] 0]
  set wire 0.0
  foreach net $nets {
    set net_name [plain [$net getName]]
    if {![dict exists $path_lengths $net_name]} {
      fail "net $net_name of the worst path for $name has no route"
    }
    set wire [expr {$wire + [dict get $path_lengths $net_name]}]
  }
  if {$name ne "tag compare into LKP"} {
    lappend loop_default $slack
    lappend loop_scaled $scaled
  }
  say [format "%-26s %8.1f %8.1f %7.1f %6d %8.1f  %s -> %s" $name $slack $scaled [expr {$scaled - $slack}] $cells \
    $wire $from $to]
}
set loop_default [tcl::mathfunc::min {*}$loop_default]
set loop_scaled [tcl::mathfunc::min {*}$loop_scaled]
say [format "%-26s %8.1f %8.1f %7.1f" "mark loop, worst" $loop_default $loop_scaled \
  [expr {$loop_scaled - $loop_default}]]

say ""
say "d. Decode unit at TT with the default activity (mW)"
say [format "%-12s %9s %9s %9s %9s" "" internal switching together leakage]
say [format "%-12s %9.3f %9.3f %9.3f %9.4f" "decode unit" [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
  [expr {1e3 * ($internal + $switching)}] [expr {1e3 * $leakage}]]
say [format "%-12s %9.3f %9.3f %9.3f %9.4f" "whole bank" [expr {1e3 * $design_internal}] \
  [expr {1e3 * $design_switching}] [expr {1e3 * ($design_internal + $design_switching)}] [expr {1e3 * $design_leakage}]]
close $report
