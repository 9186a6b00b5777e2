# Floorplan of lopburi_bank: outline, macros, pins, rows and taps
source flow/settings.tcl

# Kit and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_timing_libraries SS
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline was sized at RTL freeze from the synthesised area and is kept since, so that a later RTL fix changes
# neither the footprint nor the pins' edges. The area is still summed for the report.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_box [dict get $frozen_outline die]
set core_box [dict get $frozen_outline core]
lassign $core_box m core_bottom core_right core_top
lassign $die_box die_left die_bottom die_width die_height
set core_width [expr {$core_right - $m}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master, data macros ordered by their column index
set data_macro {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $data_master} {
    if {![regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> position]} {
      utl::error FLW 1 "[$inst getName] has no column index"
    }
    dict set data_macro $position $inst
  } elseif {$master_name eq $tag_master} {
    lappend tag_macro $inst
  } elseif {$master_name eq $map_master} {
    lappend map_macro $inst
  }
}
if {[dict size $data_macro] != 20 || [llength $tag_macro] != 1 || [llength $map_macro] != 1} {
  utl::error FLW 2 "expected 20 data macros, one tag and one map macro"
}

# Widths along the strip
# Each side holds five facing pairs: the first macro of a pair has its pins east, the second west, and the two
# share one pin channel. Pairs stand back to back.
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [dict get $data_macro 0]] column_width column_height
lassign [master_size $tag_macro] tag_width tag_height
lassign [master_size $map_macro] map_width map_height
set side_width [expr {10 * $column_width + 5 * $pin_channel + 4 * $back_gap}]

# The lanes' area is read from the synthesis report, which counts each unit before the netlist is flattened.
set synth_report [open $report_dir/synth_cells.rpt]
set lane_area 0.0
foreach {- area} [regexp -all -inline "Chip area for module '.$decode_unit\\$\[^']*': (\[0-9.\]+)" [read $synth_report]] {
  set lane_area [expr {$lane_area + $area}]
}
close $synth_report
set decode_width [expr {$lane_area / $decode_density / $core_height}]
set fixed_width [expr {$west_logic_width + $tag_width + $request_gap + $map_width + $back_gap + 2 * $side_width + $decode_width}]
set spare_width [expr {$core_width - $fixed_width}]
if {$spare_width < 0} {
  utl::error FLW 3 "the strip is [format %.1f [expr {-$spare_width}]] um short of the macros, gaps and decode block"
}
# What the outline leaves over widens the request pipeline's gap and the decode block alike.
set request_gap [expr {$request_gap + $spare_width / 2}]
set decode_width [expr {$decode_width + $spare_width / 2}]

# Macro placement, with pins on the M4 and M5 tracks
set free_height [expr {$core_height - $column_height}]
set macro_y [expr {$m + $south_band_share * $free_height}]
proc place_on_tracks {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical [$block findTrackGrid [[$block getTech] findLayer M5]]
  set horizontal [$block findTrackGrid [[$block getTech] findLayer M4]]
  set x_track [lindex [$vertical getGridX] 0]
  set x_pitch [expr {[lindex [$vertical getGridX] 1] - $x_track}]
  set y_track [lindex [$horizontal getGridY] 0]
  set y_pitch [expr {[lindex [$horizontal getGridY] 1] - $y_track}]
  set dx [expr {$x_track + round(double($pin_x - $x_track) / $x_pitch) * $x_pitch - $pin_x}]
  set dy [expr {$y_track + round(double($pin_y - $y_track) / $y_pitch) * $y_pitch - $pin_y}]
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $inst setPlacementStatus FIRM
}

# The tag macro and the erasure map face each other across the request pipeline, and the map stands back to back
# with the first column.
set x [expr {$m + $west_logic_width}]
place_on_tracks $tag_macro $x [expr {$m + ($core_height - $tag_height) / 2}] MY
set x [expr {$x + $tag_width + $request_gap}]
place_on_tracks $map_macro $x [expr {$m + ($core_height - $map_height) / 2}] R0
set x [expr {[[$map_macro getBBox] xMax] / double($dbu) + $back_gap}]

# Every pin channel holds one VDD and one VSS strap on M5, so the pair pitch is a multiple of the strap pitch and
# the east side starts a whole number of strap pitches from the west side.
set pair_pitch [expr {2 * $column_width + $pin_channel + $back_gap}]
if {abs($pair_pitch / $strap_pitch_m5 - round($pair_pitch / $strap_pitch_m5)) > 1e-6} {
  utl::error FLW 4 "the column pair pitch $pair_pitch um is no multiple of the M5 strap pitch $strap_pitch_m5 um"
}
set west_start $x
set east_start [expr {$x + floor(($side_width + $decode_width) / $strap_pitch_m5) * $strap_pitch_m5}]
foreach side [list $west_columns $east_columns] start [list $west_start $east_start] {
  set x $start
  foreach {first second} $side {
    place_on_tracks [dict get $data_macro $first] $x $macro_y MY
    place_on_tracks [dict get $data_macro $second] [expr {$x + $column_width + $pin_channel}] $macro_y R0
    set x [expr {$x + $pair_pitch}]
  }
}
set channels {}
foreach {first second} [concat $west_columns $east_columns] {
  set left [[dict get $data_macro $first] getBBox]
  set right [[dict get $data_macro $second] getBBox]
  lappend channels [list [expr {[$left xMax] / double($dbu)}] [expr {[$right xMin] / double($dbu)}]]
}
set decode_left [expr {[[[dict get $data_macro [lindex $west_columns end]] getBBox] xMax] / double($dbu)}]
set decode_right [expr {[[[dict get $data_macro [lindex $east_columns 0]] getBBox] xMin] / double($dbu)}]
if {[[[dict get $data_macro [lindex $east_columns end]] getBBox] xMax] > [[$block getCoreArea] xMax]} {
  utl::error FLW 5 "the east columns run past the core"
}

# Rows, keep-outs and taps
# The pin channels are kept free of logic in global placement, so that the hold buffers of the macro inputs can be
# legalised there later.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y
set macro_top [expr {[[[dict get $data_macro 0] getBBox] yMax] / double($dbu)}]
set macro_bottom [expr {[[[dict get $data_macro 0] getBBox] yMin] / double($dbu)}]
foreach channel $channels {
  create_blockage -region [list [lindex $channel 0] $macro_bottom [lindex $channel 1] $macro_top] -soft
}

# Pins
# Each cmd_fill byte enters above the column that stores it and each rsp_data byte leaves below it.
set column_pins {}
for {set byte 0} {$byte < 64} {incr byte} {
  set position [expr {$byte % 16 + 4}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set index [expr {8 * $byte + $bit}]
    dict lappend column_pins $position fill "cmd_fill\[$index\]" data "rsp_data\[$index\]"
  }
}
dict for {position pins} $column_pins {
  set box [[dict get $data_macro $position] getBBox]
  set span "[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}]"
  set_io_pin_constraint -region top:$span -pin_names [lmap {kind name} $pins {expr {$kind eq "fill" ? $name : [continue]}}] -group -order
  set_io_pin_constraint -region bottom:$span -pin_names [lmap {kind name} $pins {expr {$kind eq "data" ? $name : [continue]}}] -group -order
}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set request_span "[expr {$m + $west_logic_width}]-[expr {[[$map_macro getBBox] xMax] / double($dbu)}]"
set_io_pin_constraint -region top:$request_span -pin_names [port_names {cmd_valid cmd_ready cmd_data[*]}]
set_io_pin_constraint -region bottom:$decode_left-$decode_right -pin_names [port_names {rsp_valid rsp_status[*]}]
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n pclk presetn apb_* scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Constant drivers near their loads
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Report
set report [open $report_dir/floorplan.rpt w]
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "macro area [format %.0f $macro_area] um2, cell area after synthesis [format %.0f $cell_area] um2"
puts $report "utilisation target $utilisation, reached [format %.3f [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]]"
puts $report "decode lanes [format %.0f $lane_area] um2, block [format %.1f $decode_left] to [format %.1f $decode_right] um"
puts $report "request gap [format %.1f $request_gap] um"
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-16s %-3s %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $build_dir/2_floorplan.odb
