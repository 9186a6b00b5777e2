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

# Port budgets
# The SDC takes as the reference of every port budget the register nearest the tree's mean arrival, picked on the
# parasitics the session holds when it is read. The stage scripts read it before any, so on the routed database of
# run L3 the pick fell on a register 11.5 ps later at FF than sign-off's pick on extracted wires, and the routed
# repair saw +5.5 ps of hold at scan_in[8] where sign-off read -6.0. Here the wires are estimated, or extracted on a
# routed database, before the constraints are read, as sign-off does.
proc read_flow_constraints {} {
  global design rcx_rules build_dir
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[routed_database]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rcx_rules
      write_spef $build_dir/reference_pick.spef
      foreach corner [sta::scenes] {
        read_spef -corner $corner $build_dir/reference_pick.spef
      }
    } else {
      estimate_parasitics -placement
    }
  }
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival pclk] -add_delay [get_ports scan_en]
}

proc routed_database {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      return [expr {[$net getWire] ne "NULL"}]
    }
  }
  return 0
}

# Decode block
# The block holds the update buffer beside the lanes. The buffer has no module of its own, so the whole erasure map
# unit is counted with the four lanes, which sizes the block for its map control as well.
set decode_unit {(?:lopburi_decode_lane|lopburi_erasure_map)}

# Sign-off level
set power_file signoff/${design}_lanes4.power.toml

# Outline fixed at the four-lane RTL freeze (see the specification's Floorplan section)
set frozen_outline {die {0 0 531.90 106.38} core {1.08 1.08 530.82 105.30}}
