# Scan insertion for lopburi_bank: scan flops, then chains stitched by location
source flow/settings.tcl

read_db $build_dir/3_pdn.odb
read_timing_libraries SS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of every flop, traced from the clock ports through the clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match {BUF*} $master_name]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}
set domain {}
foreach clock {clk pclk} {
  foreach inst [clock_sinks [[$block findBTerm $clock] getNet]] {
    dict set domain [$inst getName] $clock
  }
}

# Clock gate of every flop: the gate whose output clocks it, or none
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
    dict set gate_of [$sink getName] [$inst getName]
  }
}

# Scan twins
# The twin has two pins more than the flop, which swapMaster refuses, so each flop is rebuilt under its own name.
proc take_twin {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}
set scan_flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  if {[string match $synchroniser_first_stage $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $domain $name]} {
    utl::error FLW 10 "$name is clocked by neither clk nor pclk"
  }
  lappend scan_flops [take_twin $inst [$db findMaster [dict get $scan_twins $master_name]]]
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name] && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::error FLW 12 "[$inst getName] ($master_name) is left off the chains"
  }
}

# Rough placement, only for the chain order. The placement stage starts afresh.
global_placement -density $place_density -overflow 0.3

# Chains
# Chain 0 takes the pclk flops. The clk flops are cut by x into the other chains, and each chain runs east along
# the north half of its span and back west along the south half, so that both its ends are near the west edge.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc snake {flops strip eastward} {
  set columns {}
  foreach inst $flops {
    lassign [location $inst] x y
    dict lappend columns [expr {int($x / $strip)}] [list $y $inst]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $columns]] {
    set sorted [lsort -real -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
    lappend order {*}[lmap item $sorted {lindex $item 1}]
    set upward [expr {!$upward}]
  }
  return $order
}
# A shift path between registers of two clock gates spans their branches of the clock tree, which differ in delay
# and carry the on-chip variation, and so needs hold delay. The flops of one gate (or of none) therefore follow
# each other in the chain: the groups keep the order of their mean place on the route above, and each group
# keeps that route's order inside it.
proc chain_order {flops strip} {
  global gate_of
  set by_y [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} $flops]
  set half [expr {[llength $by_y] / 2}]
  set route [concat [snake [lrange $by_y $half end] $strip 1] [snake [lrange $by_y 0 [expr {$half - 1}]] $strip 0]]
  set groups {}
  set index 0
  foreach inst $route {
    set name [$inst getName]
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : ""}]
    dict lappend groups $gate [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  return $order
}

set strip [expr {round(5.0 * $dbu)}]
set apb_flops [lmap inst $scan_flops {expr {[dict get $domain [$inst getName]] eq "pclk" ? $inst : [continue]}}]
set core_flops [lmap inst $scan_flops {expr {[dict get $domain [$inst getName]] eq "clk" ? $inst : [continue]}}]
set chains [list [chain_order $apb_flops $strip]]
set core_flops [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $core_flops]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last] $strip]
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster [lindex $pass_buffer 0]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
    $port connect $previous
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port's constant driver gives way to a buffer from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $pass_buffer 1]] connect $previous
  [$buffer findITerm [lindex $pass_buffer 2]] connect $port_net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
global_connect

# Back to an unplaced netlist
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}

# Chain report
set report [open $report_dir/scan_chains.rpt w]
puts $report "scan flops [llength $scan_flops], synchroniser first stages left out [llength $kept]"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [dict get $domain [[lindex $flops 0] getName]]
  puts $report [format "chain %2d %-4s %4d flops" $chain $clock [llength $flops]]
}
foreach name [lsort $kept] {
  puts $report "left out $name"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $report "\nchain $chain scan_in\[$chain\]"
  foreach inst [lindex $chains $chain] {
    puts $report "  [$inst getName]"
  }
  puts $report "chain $chain scan_out\[$chain\]"
}
close $report
foreach flops $chains {
  if {[llength $flops] > $scan_chain_limit * 1.1} {
    utl::warn FLW 13 "a chain holds [llength $flops] flops"
  }
}

write_db $build_dir/4_scan.odb
