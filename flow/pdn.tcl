# Power grid of lopburi_bank: M1 and M2 rails, M8 and M9 straps, via stacks to the rails and the macros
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

# M9 straps centred on the pin channels
# The rows in a pin channel are short, so each channel needs a VDD and a VSS strap of its own. The floorplan keeps
# every channel a whole number of strap pitches from the first one.
set channel_centres {}
set data_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $data_master ? $inst : [continue]}}]]
foreach {left right} $data_macros {
  lappend channel_centres [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_half [expr {$strap_width_m9 + $strap_spacing / 2.0}]
set offset_m9 [expr {fmod([lindex $channel_centres 0] - $pair_half - $core_left, $strap_pitch_m9)}]

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -spacing $strap_spacing -pitch $strap_pitch_m9 \
  -offset $offset_m9
add_pdn_connect -grid core -layers {M1 M2}
# One cut a layer from each rail up to M9. A stack as wide as its strap took 11 M3 tracks at every rail under
# it, and run R3's first routing pass left 32,535 violations, two thirds on M2 and M3. One cut takes one track,
# and the drop budget was already taken for a single-cut stack.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_rows 1 -max_columns 1

# M8 straps over the macros only, where no rail runs below, to join the M9 straps across each macro
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width $strap_width_m8 -spacing $strap_spacing -pitch $strap_pitch_m8 \
  -offset $strap_spacing
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Every channel holds both straps
foreach centre $channel_centres {
  foreach net {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
            abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre) < $strap_pitch_m9 / 4} {
          set found 1
        }
      }
    }
    if {!$found} {
      utl::error FLW 6 "the pin channel at [format %.2f $centre] um has no $net strap on M9"
    }
  }
}

# Every macro and tap reaches both nets
check_power_grid -net VDD -floorplanning -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/pdn_VSS.rpt

write_db $build_dir/3_pdn.odb
