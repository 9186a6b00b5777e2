# Targets that sign-off does not judge: the SLVT share of the final cells (STAGE=final), and the start
# utilisation of the floorplan (STAGE=start)
source flow/settings.tcl

set slvt_limit 32.0
set start_utilisation [expr {100.0 * $utilisation}]
set utilisation_tolerance 0.5

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, SLVT cells and area; fill, decap and taps left out
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set area [expr {$area + $size}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + $size}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  utl::error FLW 50 "$::env(ODB) holds no standard cell"
}
set core [$block getCoreArea]
set measured [expr {100.0 * $area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]

set failure ""
switch $::env(STAGE) {
  final {
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT share %.2f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]
    puts [format "utilisation %.1f%% (cells and macros over the core)" $measured]
    if {$share > $slvt_limit} {
      set failure "SLVT share [format %.2f $share]% is over $slvt_limit%"
    }
  }
  start {
    puts [format "start utilisation %.2f%%, target %.0f%%" $measured $start_utilisation]
    if {abs($measured - $start_utilisation) > $utilisation_tolerance} {
      set failure "start utilisation [format %.2f $measured]% is not $start_utilisation% within $utilisation_tolerance"
    }
  }
  default {
    utl::error FLW 51 "STAGE must be final or start"
  }
}
if {$failure ne ""} {
  puts "FAIL $failure"
  exit 1
}
puts "PASS $::env(STAGE) targets"
