# Clock tree of lopburi_bank: a trunk to the middle of the strip, branches of equal length to a tap for each region,
# then sub-taps and leaves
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
set core [$block getCoreArea]

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc pin_x {iterm} {
  return [lindex [$iterm getAvgXY] 1]
}

# Regions along the strip
# Each data macro in MY faces a partner in R0 to its east across their pin channel, and the two make a column pair.
# The widest gap between two pairs holds the decode block, and the west end lies west of the first pair.
set data_macros [lsort -command by_x [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq $data_master ? $inst : [continue]}}]]
set pairs {}
foreach {west east} $data_macros {
  if {$east eq "" || [$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    utl::error FLW 36 "data macro [$west getName] has no partner facing it from the east"
  }
  regexp {\d+} [$west getName] west_column
  regexp {\d+} [$east getName] east_column
  lappend pairs [dict create name "columns $west_column $east_column" lo [[$west getBBox] xMin] \
    hi [[$east getBBox] xMax]]
}
set decode_after 0
for {set index 1} {$index < [llength $pairs]} {incr index} {
  set gap [expr {[dict get [lindex $pairs $index] lo] - [dict get [lindex $pairs $index-1] hi]}]
  set widest [expr {[dict get [lindex $pairs $decode_after+1] lo] - [dict get [lindex $pairs $decode_after] hi]}]
  if {$gap > $widest} {
    set decode_after [expr {$index - 1}]
  }
}
set regions [list [dict create name "west end" lo [$core xMin] hi [dict get [lindex $pairs 0] lo]]]
set last [expr {[llength $pairs] - 1}]
for {set index 0} {$index <= $last} {incr index} {
  set pair [lindex $pairs $index]
  if {$index > 0 && $index != $decode_after + 1} {
    dict set pair lo [expr {([dict get [lindex $pairs $index-1] hi] + [dict get $pair lo]) / 2}]
  }
  if {$index == $last} {
    dict set pair hi [$core xMax]
  } elseif {$index != $decode_after} {
    dict set pair hi [expr {([dict get $pair hi] + [dict get [lindex $pairs $index+1] lo]) / 2}]
  }
  lappend regions $pair
  if {$index == $decode_after} {
    lappend regions [dict create name "decode block" lo [dict get $pair hi] \
      hi [dict get [lindex $pairs $index+1] lo]]
  }
}

proc region_of {x} {
  set index 0
  foreach region $::regions {
    if {$x < [dict get $region hi]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# Clock sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    lappend registers $iterm
  } else {
    utl::error FLW 37 "clk reaches [$inst getName] ($master_name), which is no register, clock gate or macro"
  }
}

# Leaves
# Every register hangs on a leaf: a clock gate for the gated registers, and for the others a buffer whose delay table
# matches the gate's. A leaf clocks at most clock_leaf_size registers of one region within clock_leaf_span um (half
# the perimeter of their box), in groups made by halving at the median along the longer side.
proc pin_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc halves {iterms limit span} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_xy $a] $axis] - [lindex [pin_xy $b] $axis]}
  }} $axis] $iterms]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 $middle-1] $limit $span] [halves [lrange $sorted $middle end] $limit $span]]
}

proc middle_of {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

# Clock gates
# A gate keeps its first group and is cloned, with the same enable and test enable, for each of the others.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set leaf_span [expr {round($clock_leaf_span * $dbu)}]
set leaves {}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 38 "clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
    }
    dict lappend by_region [region_of [pin_x $iterm]] $iterm
  }
  set index 0
  dict for {region iterms} $by_region {
    foreach group [halves $iterms $clock_leaf_size $leaf_span] {
      if {$index == 0} {
        set copy $gate
        $gate swapMaster $gate_master
      } else {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr clones
      }
      $copy setLocation {*}[middle_of $group]
      $copy setPlacementStatus PLACED
      dict lappend leaves $region [$copy findITerm CLK]
      incr index
    }
  }
}
utl::info FLW 31 "[llength $gates] clock gates and $clones clones in $clock_gate_cell"

# Ungated registers
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set ungated {}
foreach iterm $registers {
  dict lappend ungated [region_of [pin_x $iterm]] $iterm
}
set leaf_buffers 0
dict for {region iterms} $ungated {
  foreach group [halves $iterms $clock_leaf_size $leaf_span] {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaf_buffers]
    set net [odb::dbNet_create $block clock_leaf_${leaf_buffers}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[middle_of $group]
    $buffer setPlacementStatus PLACED
    dict lappend leaves $region [$buffer findITerm A]
    incr leaf_buffers
  }
}
utl::info FLW 44 "[llength $registers] ungated registers on $leaf_buffers leaf buffers"

# Bands for the trunk and branches
# The buffers stand in the band between the macros and the core edge on the side of the clk pin, on a line along its
# macro side. A branch that needs to can turn within the band or cross over the macros to the other band.
set macro_low [$core yMax]
set macro_high [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_low [expr {min($macro_low, [[$inst getBBox] yMin])}]
  set macro_high [expr {max($macro_high, [[$inst getBBox] yMax])}]
}
set halo [expr {round([lindex $macro_halo 1] * $dbu)}]
set margin [expr {round($clock_band_margin * $dbu)}]
set north [list [expr {$macro_high + $halo + $margin}] [expr {[$core yMax] - $margin}]]
set south [list [expr {[$core yMin] + $margin}] [expr {$macro_low - $halo - $margin}]]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]
if {$port_y > ([$core yMin] + [$core yMax]) / 2} {
  set band_y [lindex $north 0]
  set inward 1
  set wiggle [expr {[lindex $north 1] - [lindex $north 0]}]
  set crossing [list [expr {$band_y - [lindex $south 1]}] [expr {$band_y - [lindex $south 0]}]]
} else {
  set band_y [lindex $south 1]
  set inward -1
  set wiggle [expr {[lindex $south 1] - [lindex $south 0]}]
  set crossing [list [expr {[lindex $north 0] - $band_y}] [expr {[lindex $north 1] - $band_y}]]
}

proc fits {height} {
  expr {$height <= $::wiggle || ($height >= [lindex $::crossing 0] && $height <= [lindex $::crossing 1])}
}

# Taps
# Each tap stands at the middle of its region's leaves, moved off any macro to the nearer side.
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set tap_x {}
set tap_y {}
for {set region 0} {$region < [llength $regions]} {incr region} {
  if {![dict exists $leaves $region]} {
    utl::error FLW 39 "region [dict get [lindex $regions $region] name] has no clocked register"
  }
  lassign [middle_of [dict get $leaves $region]] x y
  foreach box $macro_boxes {
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] && $y <= [$box yMax]} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $halo - $margin : [$box xMax] + $halo}]
    }
  }
  lappend tap_x $x
  lappend tap_y $y
}
set root_x [expr {([tcl::mathfunc::min {*}$tap_x] + [tcl::mathfunc::max {*}$tap_x]) / 2}]

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::structure_buffers $buffer
  return $net
}
set structure_buffers {}

# Trunk from the pin to the root
set start_x [$core xMin]
set rise [expr {abs($band_y - $port_y)}]
set trunk_length [expr {$rise + $root_x - $start_x}]
set stages [expr {int(ceil(double($trunk_length) / ($clock_trunk_stage * $dbu)))}]
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {double($trunk_length) * $stage / $stages}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$port_y + ($band_y > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$start_x + $along - $rise}]
    set y $band_y
  }
  set net [add_buffer $clock_trunk_buffer clock_trunk_$stage $net $x $y]
}
set root_net $net
[[lindex $structure_buffers end] swapMaster [[ord::get_db] findMaster $clock_root_buffer]]

# Branches of equal length
# Every branch has the same number of stages and the same length of wire between them. A branch to a near tap takes
# the length it lacks in steps that turn back, or that rise and fall by the same height within the band or across
# the macros. steps returns {dx dy} for each stage, with the fewest steps away from the tap.
proc steps {distance stage count} {
  set sign [expr {$distance < 0 ? -1 : 1}]
  set distance [expr {abs($distance)}]
  set best ""
  for {set slanted 0} {$slanted <= $count} {incr slanted 2} {
    set straight [expr {$count - $slanted}]
    for {set net_straight -$straight} {$net_straight <= $straight} {incr net_straight 2} {
      for {set net_slanted -$slanted} {$net_slanted <= $slanted} {incr net_slanted 2} {
        set rest [expr {$distance - $net_straight * $stage}]
        if {$net_slanted == 0} {
          if {abs($rest) > 0.5 || ($slanted > 0 && $::wiggle <= 0)} continue
          set height [expr {min($stage, $::wiggle)}]
          set run [expr {$stage - $height}]
        } else {
          set run [expr {double($rest) / $net_slanted}]
          set height [expr {$stage - $run}]
          if {$run < 0 || $height < 0 || ![fits $height]} continue
        }
        set forward_straight [expr {($straight + $net_straight) / 2}]
        set forward_slanted [expr {($slanted + $net_slanted) / 2}]
        set backward [expr {$count - $forward_straight - $forward_slanted}]
        if {$best ne "" && $backward >= [lindex $best 0]} continue
        set list {}
        for {set index 0} {$index < $straight - $forward_straight} {incr index} {
          lappend list [list [expr {-$sign * $stage}] 0]
        }
        for {set index 0} {$index < $slanted - $forward_slanted} {incr index} {
          lappend list [list [expr {-$sign * $run}] [expr {$index % 2 ? -$height : $height}]]
        }
        for {set index 0} {$index < $forward_straight} {incr index} {
          lappend list [list [expr {$sign * $stage}] 0]
        }
        set up [expr {($slanted - $forward_slanted) % 2}]
        for {set index 0} {$index < $forward_slanted} {incr index} {
          lappend list [list [expr {$sign * $run}] [expr {($index + $up) % 2 ? -$height : $height}]]
        }
        set best [list $backward $list]
      }
    }
  }
  return [lindex $best 1]
}
# The last stage of each branch drops from the band to its tap.
set branch_length 0
foreach x $tap_x y $tap_y {
  set branch_length [expr {max($branch_length, abs($x - $root_x) + abs($y - $band_y))}]
}
set segments [expr {int(ceil(double($branch_length) / ($clock_branch_stage * $dbu)))}]
while {1} {
  set stage [expr {double($branch_length) / $segments}]
  set plans {}
  foreach x $tap_x y $tap_y {
    set distance [expr {$x - $root_x}]
    set last [expr {$stage - abs($y - $band_y)}]
    set plan ""
    foreach side [expr {$distance < 0 ? {-1 1} : {1 -1}}] {
      set plan [steps [expr {$distance - $side * $last}] $stage [expr {$segments - 1}]]
      if {$plan ne ""} {
        lappend plan [list [expr {$side * $last}] last]
        break
      }
    }
    lappend plans $plan
  }
  if {[lsearch -exact $plans ""] < 0} break
  incr segments
  if {$segments > 4 * $branch_length / ($clock_branch_stage * $dbu) + 4} {
    utl::error FLW 40 "no branch of [expr {$branch_length / $dbu}] um reaches every tap within the band"
  }
}
set tap_nets {}
foreach region $regions x $tap_x y $tap_y plan $plans {
  set label [string map {{ } _} [dict get $region name]]
  set net [add_buffer $clock_branch_buffer clock_branch_${label}_0 $root_net $root_x $band_y]
  set branch_x $root_x
  set branch_y $band_y
  set index 0
  foreach step $plan {
    incr index
    set branch_x [expr {$branch_x + [lindex $step 0]}]
    set height [lindex $step 1]
    if {$height eq "last"} {
      set branch_y $y
    } else {
      set branch_y [expr {$branch_y + (abs($height) <= $wiggle ? $inward : -$inward) * $height}]
    }
    if {$branch_x < [$core xMin] || $branch_x > [$core xMax]} {
      utl::error FLW 43 "branch to [dict get $region name] leaves the core at [expr {$branch_x / $dbu}] um"
    }
    set master [expr {$index == $segments ? $clock_tap_buffer : $clock_branch_buffer}]
    set name [expr {$index == $segments ? "clock_tap_$label" : "clock_branch_${label}_$index"}]
    set net [add_buffer $master $name $net $branch_x $branch_y]
  }
  if {abs($branch_x - $x) > $dbu} {
    utl::error FLW 41 "branch to [dict get $region name] ends at [expr {$branch_x / $dbu}] um, not at its tap"
  }
  lappend tap_nets $net
}
utl::info FLW 42 "trunk of [expr {$stages + 1}] buffers over [format %.1f [expr {double($trunk_length) / $dbu}]] um;\
  [llength $regions] branches of $segments stages of [format %.1f [expr {$stage / $dbu}]] um from\
  [format %.1f [expr {double($root_x) / $dbu}]] um"

# Sub-taps
# Each tap drives a level of sub-taps, each over at most clock_subtap_size leaves of its region. A region with many
# sub-taps gets more tap buffers beside the first, driven by the same branch, so that every tap drives about
# clock_tap_fanout sub-taps and the regions stay level.
set subtap_span [expr {round($clock_subtap_span * $dbu)}]
set subtaps 0
set extra_taps 0
dict for {region iterms} $leaves {
  set inputs {}
  foreach group [halves $iterms $clock_subtap_size $subtap_span] {
    set net [add_buffer $clock_subtap_buffer clock_subtap_$subtaps NULL {*}[middle_of $group]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [[lindex $structure_buffers end] findITerm A]
    incr subtaps
  }
  set tap [[[lindex $tap_nets $region] getFirstOutput] getInst]
  set count [expr {max(1, round(double([llength $inputs]) / $clock_tap_fanout))}]
  set index 0
  foreach group [halves $inputs [expr {int(ceil(double([llength $inputs]) / $count))}] [expr {2 * [$core dx]}]] {
    if {$index == 0} {
      set net [lindex $tap_nets $region]
    } else {
      set net [add_buffer $clock_tap_buffer [$tap getName]_$index [[$tap findITerm A] getNet] \
        {*}[$tap getLocation]]
      incr extra_taps
    }
    foreach iterm $group {
      $iterm connect $net
    }
    incr index
  }
}
# Macro clocks
# Each macro gets a buffer of its own at its region's tap, driven from the tap's input. Its clock then comes two
# levels before the registers', which covers most of the 50 ps of hold that every macro input needs.
set index 0
foreach iterm $macro_pins {
  set region [region_of [pin_x $iterm]]
  set tap [[lindex $tap_nets $region] getFirstOutput]
  set net [add_buffer $clock_macro_buffer clock_macro_$index [[[$tap getInst] findITerm A] getNet] \
    {*}[[$tap getInst] getLocation]]
  $iterm disconnect
  $iterm connect $net
  incr index
}
utl::info FLW 45 "$subtaps sub-taps, $extra_taps more tap buffers, [llength $macro_pins] macro clock buffers"
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 46 "clk still reaches [llength [$clock_net getITerms]] pins besides the trunk"
}
# The trunk, branch, tap and sub-tap buffers are held in place, so that later legalisation keeps their stages equal.
detailed_placement
foreach buffer $structure_buffers {
  $buffer setPlacementStatus FIRM
}

# pclk tree
# Clock wires are estimated on M5, the middle of the clock layers, instead of the kit's generic clock RC. Only pclk
# gets a tree from the tool: the clk tree is complete as built.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [[[$block findBTerm pclk] getNet] getName] -root_buf [lindex $clock_buffers end] \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# Latency by region
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set by_region {}
dict for {pin corners} $arrivals {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend by_region [region_of [pin_x $iterm]] [expr {[dict get $corners SS] * 1e12}]
}
set report [open $report_dir/tree_regions.rpt w]
foreach region $regions index [lsort -integer [dict keys $by_region]] {
  set values [dict get $by_region $index]
  puts $report [format "%-16s %5d registers  SS latency mean %6.1f  min %6.1f  max %6.1f ps" [dict get $region name] \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
close $report

write_db $build_dir/6_1_tree.odb
