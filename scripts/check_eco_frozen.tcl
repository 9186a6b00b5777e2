# The ECO'd database (ODB) keeps the frozen database's outline, pins, macros, fixed cells and supply wiring
source flow/settings.tcl
source flow/late_settings.tcl
source flow/eco_settings.tcl

read_db $::env(ODB)
set changes [frozen_layout_changes [ord::get_db_block] $frozen_db]
foreach change $changes {
  puts "changed: $change"
}
if {[llength $changes] > 0} {
  puts "FAIL $::env(ODB) departs from $frozen_db in [llength $changes] places"
  exit 1
}
puts "outline, pins, fixed cells and supply wiring as in $frozen_db"
