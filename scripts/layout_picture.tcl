# Instance and pin boxes of a placed or routed bank, one line each, for scripts/layout_picture.py.
# Run with: ODB=FILE.odb BOXES=FILE.txt openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc microns {box} {
  global scale
  return [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$corner / double($scale)}}]
}

puts $out "die [microns [$block getDieArea]]"

# Macros by the unit that holds them, cells by unit
# Positions 0 to 3 are the check columns.
set column {^g_column\\?\[([0-9]+)\\?\]}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[regexp $column $name -> position]} {
      set unit [expr {$position < 4 ? "check_column" : "data_column"}]
      set label $position
    } elseif {[regexp {^u_request\..*tag} $name]} {
      set unit request
      set label tag
    } elseif {[regexp {^u_erasure_map\.} $name]} {
      set unit erasure_map
      set label map
    } else {
      utl::error FLW 120 "macro $name belongs to no known unit"
    }
    puts $out "macro $unit $label [microns [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 122 "$name is not placed"
  }
  switch -regexp -- $name {
    {^g_column\\?\[[0-3]\\?\]} { set unit check_column }
    {^g_column} { set unit data_column }
    {^u_decode} { set unit decode }
    {^u_erasure_map} { set unit erasure_map }
    {^u_request} { set unit request }
    {^u_response} { set unit response }
    {^u_apb|^u_regs} { set unit apb }
    default { set unit other }
  }
  puts $out "$unit [microns [$inst getBBox]]"
}

# Pins by port group
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- [$bterm getName] {
    cmd_* { set group command }
    rsp_* { set group response }
    apb_* { set group apb }
    scan_* { set group scan }
    clk - pclk - rst_n - presetn { set group clock }
    default { utl::error FLW 121 "port [$bterm getName] belongs to no pin group" }
  }
  foreach pin [$bterm getBPins] {
    puts $out "pin $group [microns [$pin getBBox]]"
  }
}
close $out
