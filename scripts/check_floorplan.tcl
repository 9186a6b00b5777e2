# Holds a placed lopburi_bank database and the flow settings to the floorplan and scan targets.
# Run from the project root: ODB=build/lopburi_bank/5_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/settings.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline and utilisation
# The outline is 5:1 and was sized at 48%. Scan, port buffers, repair and the clock tree add to the cells later,
# so the placed design may reach 60% and no more.
if {$utilisation != 0.48 || $aspect_ratio != 5.0} {
  fail "settings: utilisation $utilisation and aspect ratio $aspect_ratio, the targets are 0.48 and 5"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail "outline [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um is [format %.3f $ratio]:1"
}
# The outline was fixed at RTL freeze (see the specification's Floorplan section).
if {![info exists frozen_outline] || ![llength $frozen_outline]} {
  fail "settings: no frozen outline"
}
foreach {name frozen} $frozen_outline {
  set box [expr {$name eq "die" ? $die : $core}]
  set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $found target $frozen {
    if {abs($value - $target) > 0.0005} {
      fail "$name [join [lmap v $found {format %.3f $v}]] um is not the frozen [join $frozen]"
      break
    }
  }
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed_utilisation [expr {$area / ([$core dx] * double([$core dy]))}]
if {$placed_utilisation < $utilisation - 0.005 || $placed_utilisation > 0.60} {
  fail "utilisation [format %.3f $placed_utilisation] is outside 0.48 to 0.60"
}

# Macros: columns in order, facing pairs, tag and map at the west end
set column {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $data_master && [regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> position]} {
    dict set column $position $inst
  } elseif {$master_name eq $tag_master} {
    set tag $inst
  } elseif {$master_name eq $map_master} {
    set map $inst
  }
}
if {[dict size $column] != 20 || ![info exists tag] || ![info exists map]} {
  fail "macros: [dict size $column] data columns, tag [info exists tag], map [info exists map]"
  set column {}
}
proc pin_side {inst} {
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set box [$inst getBBox]
  return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
}
if {[dict size $column] == 20} {
  set order [concat $west_columns $east_columns]
  set previous ""
  foreach position $order {
    set inst [dict get $column $position]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "column $position is in [$inst getOrient]: its pins must stand on a vertical edge with the read data at the south end"
    }
    if {$previous ne "" && [[$inst getBBox] xMin] < [[$previous getBBox] xMax]} {
      fail "column $position is not east of the column before it"
    }
    set previous $inst
  }
  foreach side [list $west_columns $east_columns] {
    foreach {first second} $side {
      set left [dict get $column $first]
      set right [dict get $column $second]
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        fail "columns $first and $second do not face each other across their pin channel"
      } elseif {$gap < $pin_channel - 0.1} {
        fail "the pin channel between columns $first and $second is [format %.2f $gap] um, less than $pin_channel"
      }
      set channel [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
      set kept 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2] &&
            [$box yMin] <= [lindex $channel 1] && [$box yMax] >= [lindex $channel 3]} {
          set kept 1
        }
      }
      if {!$kept} {
        fail "the pin channel between columns $first and $second has no keep-out"
      }
    }
  }
  set decode_left [[[dict get $column [lindex $west_columns end]] getBBox] xMax]
  set decode_right [[[dict get $column [lindex $east_columns 0]] getBBox] xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $decode_left && [$box xMin] < $decode_right} {
      fail "macro [$inst getName] stands in the decode block"
    }
  }
  set first_column [[[dict get $column [lindex $west_columns 0]] getBBox] xMin]
  foreach inst [list $tag $map] {
    if {[[$inst getBBox] xMax] > $first_column} {
      fail "[$inst getName] is not at the west end"
    }
  }
}

# Keep-outs: no row, and once the cells are legalised no cell, reaches into a macro or its halo
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
proc in_keep_out {box} {
  global macros halo_x halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}
set bad_rows 0
foreach row [$block getRows] {
  set macro [in_keep_out [$row getBBox]]
  if {$macro ne "" && [incr bad_rows] <= 10} {
    fail "row [$row getName] reaches into the keep-out of $macro"
  }
}
if {$bad_rows > 10} {
  fail "[expr {$bad_rows - 10}] more rows reach into macro keep-outs"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ([lindex [$inst getLocation] 0] - $core_left) % $site_width} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set macro [in_keep_out [$inst getBBox]]
    if {$macro ne ""} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies in the keep-out of $macro"
      }
    }
  }
  if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells lie in macro keep-outs"
  }
} else {
  puts "cells are not legalised yet: only the rows are held to the keep-outs"
}

# Pin sides
proc edge_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
  if {[$box yMax] >= [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
  if {[$box yMin] <= [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
  return [list inside [[$box getTechLayer] getName]]
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  lassign [edge_of $bterm] edge layer
  set x [pin_x $bterm]
  set want ""
  set span {}
  if {[regexp {^cmd_fill\[([0-9]+)\]$} $name -> bit] || [regexp {^rsp_data\[([0-9]+)\]$} $name -> bit]} {
    set want [expr {[string match cmd_* $name] ? "north" : "south"}]
    if {[dict size $column] == 20} {
      set box [[dict get $column [expr {$bit / 8 % 16 + 4}]] getBBox]
      set span [list [$box xMin] [$box xMax]]
    }
  } elseif {[regexp {^cmd_} $name]} {
    set want north
    if {[dict size $column] == 20} {
      set span [list [$die xMin] $first_column]
    }
  } elseif {[regexp {^rsp_} $name]} {
    set want south
    if {[dict size $column] == 20} {
      set span [list $decode_left $decode_right]
    }
  } elseif {[regexp {^(clk|rst_n|pclk|presetn|apb_.*|scan_.*)$} $name]} {
    set want west
  }
  if {$edge ne $want} {
    fail "port $name is on the $edge edge, not the $want edge"
  } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
    fail "port $name at [format %.2f [um $x]] um is outside [format %.2f [um [lindex $span 0]]] to [format %.2f [um [lindex $span 1]]] um"
  }
  set pin_layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$layer ne $pin_layer} {
    fail "port $name is on $layer, not $pin_layer"
  }
}

# Scan chains, traced from each scan input through buffers to the scan output
# From a net, the next element of the chain is the one scan input or scan output reached through buffers alone.
proc next_on_chain {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return unknown
}
# A chain over the length target fails unless signoff/pending lists it as open, with its figure.
set chain_length_open 0
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[lindex $line 0] eq "scan_chain_length"} {
      set chain_length_open 1
    }
  }
  close $pending
}
set long_chains {}
proc long_chain {text} {
  global chain_length_open long_chains
  if {$chain_length_open} {
    lappend long_chains $text
  } else {
    fail $text
  }
}
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set ended 0
  while {1} {
    set next [next_on_chain $net $chain]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [llength $flops] > 10 * $scan_chain_limit} {
      break
    }
    lappend flops $next
    dict set clocks [clock_of $next] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain breaks after [llength $flops] flops"
  }
  set want [expr {$chain == 0 ? "pclk" : "clk"}]
  if {[dict keys $clocks] ne [list $want]} {
    fail "chain $chain is clocked by [dict keys $clocks], not $want alone"
  }
  if {[llength $flops] > $scan_chain_limit * 1.1} {
    long_chain "chain $chain holds [llength $flops] flops, more than about $scan_chain_limit"
  }
  foreach inst $flops {
    if {[string match $synchroniser_first_stage [$inst getName]]} {
      fail "chain $chain holds the synchroniser stage [$inst getName]"
    }
    dict incr on_chain [$inst getName]
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
  set name [$inst getName]
  if {[string match $synchroniser_first_stage $name]} {
    if {[dict exists $on_chain $name]} {
      fail "$name is a synchroniser first stage on a chain"
    }
    continue
  }
  if {![dict exists $on_chain $name]} {
    incr off_chain
    if {$off_chain <= 10} {
      fail "flop $name is on no chain"
    }
  } elseif {[dict get $on_chain $name] > 1} {
    fail "flop $name is on more than one chain"
  }
}
if {$off_chain > 10} {
  fail "[expr {$off_chain - 10}] more flops are on no chain"
}

# Routing layers: signals on M1 to M7, supplies on the rails, M5, M8 and M9
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > 7 || [[$tech findLayer $low] getRoutingLevel] < 1} {
  fail "signal layers $signal_layers leave M1 to M7"
}
lassign [split $clock_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > 7} {
  fail "clock layers $clock_layers leave M1 to M7"
}
# The via stacks leave small pads on the layers between, so only straps longer than 2 um count.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 2 * $dbu} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        fail "supply strap of [$net getName] on $layer"
        break
      }
    }
  }
}
foreach text $long_chains {
  puts "OPEN $text (listed in signoff/pending as scan_chain_length)"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 30 "[llength $failures] floorplan and scan checks failed on $::env(ODB)"
}
puts "floorplan and scan checks passed on $::env(ODB)"
