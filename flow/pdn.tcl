# Power grid of lopburi_bank: M1 and M2 rails, M5 straps, and one M8 and M9 mesh over the whole strip
source flow/settings.tcl

read_db $build_dir/2_floorplan.odb
read_timing_libraries SS
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pairs centred on the pin channels
# The rows in a pin channel are short, so each channel needs a VDD and a VSS strap of its own on M5. The floorplan
# keeps every channel a whole number of M5 pitches from the first one. The M9 pairs follow the same centres.
set channel_centres {}
set data_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $data_master ? $inst : [continue]}}]]
foreach {left right} $data_macros {
  lappend channel_centres [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
proc pair_offset {centre width spacing pitch} {
  global core_left
  return [expr {fmod($centre - $width - $spacing / 2.0 - $core_left, $pitch)}]
}
set first_centre [lindex $channel_centres 0]
set offset_m5 [pair_offset $first_centre $strap_width_m5 $strap_spacing_m5 $strap_pitch_m5]
set offset_m9 [pair_offset $first_centre $strap_width_m9 $strap_spacing $strap_pitch_m9]

# Rails, straps and mesh
# M8 and M9 carry nothing but power, so they are wide. The rails reach them only through the M5 straps: a stack
# from every rail would leave a wide M6 pad at every rail row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 -pitch $strap_pitch_m5 \
  -offset $offset_m5
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -spacing $strap_spacing -pitch $strap_pitch_m8 \
  -offset $strap_spacing
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -spacing $strap_spacing -pitch $strap_pitch_m9 \
  -offset $offset_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Macros: their M4 supply stripes run east to west under the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Every channel holds both M5 straps, and every macro has an M5 strap of each net over it
proc straps_over {net layer low high} {
  global block dbu
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$centre > $low && $centre < $high && [$box getDY] > [$box getDX]} {
        incr count
      }
    }
  }
  return $count
}
foreach centre $channel_centres {
  foreach net {VDD VSS} {
    if {![straps_over $net M5 [expr {$centre - $strap_pitch_m5 / 4}] [expr {$centre + $strap_pitch_m5 / 4}]]} {
      utl::error FLW 6 "the pin channel at [format %.2f $centre] um has no $net strap on M5"
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    if {![straps_over $net M5 [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]} {
      utl::error FLW 7 "macro [$inst getName] has no $net strap on M5 over it"
    }
  }
}

# Every macro and tap reaches both nets
check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt

write_db $build_dir/3_pdn.odb
