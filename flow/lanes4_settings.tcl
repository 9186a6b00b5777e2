# Settings of the four-lane bank (LANES = 4) on the updated kit, read by flow/lanes4_stage.tcl after each of
# flow/settings.tcl, flow/late_settings.tcl and flow/route_settings.tcl. Every line must give the same result when
# read again.

set ::env(LANES) 4
if {![info exists ::env(BUILD_DIR)]} {
  set build_dir build/${design}_lanes4
  set report_dir $build_dir/reports
}

# Updated kit
# scripts/kit_update.py writes the banned cells, extraction rules and layer RC into the build folder. The bank is
# built on them from synthesis on, so no stage may start without them.
set kit_update_dir $build_dir/kit_update
set banned_file $kit_update_dir/banned_cells.txt
foreach file [list $banned_file $kit_update_dir/layer_rc.tcl $kit_update_dir/rcx_patterns.rules] {
  if {![file readable $file]} {
    error "the updated kit is missing $file: run make lanes4-kit-update"
  }
}
set list_file [open $banned_file]
set banned_cells [lsearch -all -inline -not [split [read $list_file] "\n"] {}]
close $list_file
if {[llength $banned_cells] == 0} {
  error "$banned_file names no cell"
}

# Banned cells are dont-use in synthesis and in every repair
set synth_dont_use [lsort -unique [concat $synth_dont_use $banned_cells]]
set repair_dont_use [lsort -unique [concat $repair_dont_use $banned_cells]]

# Placement, tree and routing estimates take the updated layer RC. The update leaves M8 and M9 without resistance,
# as the kit has them.
proc set_wire_parasitics {} {
  global kit_update_dir
  source $kit_update_dir/layer_rc.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set rcx_rules $kit_update_dir/rcx_patterns.rules

# Decode block
# The block holds the update buffer beside the lanes. The buffer has no module of its own, so the whole erasure map
# unit is counted with the four lanes, which sizes the block for its map control as well.
set decode_unit {(?:lopburi_decode_lane|lopburi_erasure_map)}

# Sign-off level
set power_file signoff/${design}_lanes4.power.toml

# Outline fixed at the four-lane RTL freeze (see the specification's Floorplan section)
set frozen_outline {die {0 0 531.90 106.38} core {1.08 1.08 530.82 105.30}}
