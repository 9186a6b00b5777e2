# Global route's parasitic estimate against extraction of the routed database, by layer and by endpoint slack
# Run from the repository root: [RC_CANDIDATE=lines.tcl] openroad -threads 4 -no_init -exit scripts/rc_correlation.tcl
source flow/settings.tcl
source flow/late_settings.tcl

set work_dir $build_dir/rc_correlation
set step [expr {[info exists ::env(RC_STEP)] ? $::env(RC_STEP) : "all"}]

# Timing as on the routed database (flow/route_repair.tcl), scan_en free
proc set_up_timing {} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Every endpoint's slack, setup at SS and hold at FF, as "check pin slack" lines
proc write_endpoint_slacks {file} {
  set out [open $file w]
  foreach {check path_delay scene} {setup max SS hold min FF} {
    set report $file.$check.rpt
    report_checks -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -format end \
      -scenes $scene > $report
    set count 0
    set in [open $report]
    foreach line [split [read $in] "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
        puts $out "$check $pin $slack"
        incr count
      }
    }
    close $in
    if {$count == 0} {
      utl::error FLW 90 "no $check endpoint read from $report"
    }
  }
  close $out
}

# Names of the clock nets, for the split into clock and signal nets
proc write_clock_nets {file} {
  set out [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [$net getName]
    }
  }
  close $out
}

switch $step {
  estimate {
    # Global route's estimate of 7_groute.odb, as flow/global_route.tcl makes it
    set label $::env(RC_LABEL)
    read_db $build_dir/7_groute.odb
    read_corner_libraries
    set_wire_parasitics
    # A candidate's set_layer_rc lines go after the flow's own
    if {$label ne "current"} {
      source $::env(RC_CANDIDATE)
    }
    tee -quiet -file $work_dir/layer_rc_$label.rpt {report_layer_rc}
    if {![grt::have_routes]} {
      utl::error FLW 91 "7_groute.odb holds no global routes"
    }
    set_up_timing
    if {$label eq "current"} {
      write_global_route_segments $work_dir/groute.segs
      write_clock_nets $work_dir/clock_nets.txt
      # Placement estimate with the clock wires of the tree stage, for the wire RC of the stages before routing
      set_wire_rc -clock -layer $clock_wire_layer
      estimate_parasitics -placement -spef_file $work_dir/place.spef
    }
    # The estimate must follow the constraints. Made before them, the input ports' nets lost their wire
    # capacitance once set_load was read.
    estimate_parasitics -global_routing -spef_file $work_dir/groute_$label.spef
    write_endpoint_slacks $work_dir/slacks_$label.txt
  }
  extract {
    # Routed lengths by layer and vias by cut layer, from each net's wire
    read_db $build_dir/8_route.odb
    set decoder [odb::dbWireDecoder]
    set block [ord::get_db_block]
    set out [open $work_dir/routed_layers.txt w]
    puts $out "dbu [$block getDbUnitsPerMicron]"
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set lengths {}
      set layer ""
      set point {}
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
          set point {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set next [$decoder getPoint]
          set next_layer [[$decoder getLayer] getName]
          if {[llength $point] && $next_layer eq $layer} {
            lassign $point x y
            lassign $next next_x next_y
            dict incr lengths $layer [expr {abs($next_x - $x) + abs($next_y - $y)}]
          }
          set point $next
          set layer $next_layer
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          dict incr lengths [[[$decoder getTechVia] getBottomLayer] getName]/via
          set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          dict incr lengths [[[$decoder getVia] getBottomLayer] getName]/via
          set layer [[$decoder getLayer] getName]
        }
      }
      puts $out "[$net getName] $lengths"
    }
    close $out

    # Extraction as in flow/route_repair.tcl
    read_corner_libraries
    set_wire_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work_dir/extracted.spef
    foreach corner {SS FF} {
      read_spef -corner $corner $work_dir/extracted.spef
    }
    set_up_timing
    write_endpoint_slacks $work_dir/slacks_extracted.txt
  }
  all {
    file mkdir $work_dir
    set labels current
    if {[info exists ::env(RC_CANDIDATE)]} {
      lappend labels candidate
    }
    set script [info script]
    foreach session [concat [lmap label $labels {list estimate $label}] {{extract -}}] {
      lassign $session session_step label
      set started [clock seconds]
      set log $work_dir/$session_step[expr {$label eq "-" ? "" : "_$label"}].log
      if {[catch {exec env RC_STEP=$session_step RC_LABEL=$label openroad -threads 4 -no_init -exit $script >& $log}]} {
        utl::error FLW 92 "$session_step $label failed, see $log"
      }
      utl::info FLW 93 "$session_step $label took [expr {[clock seconds] - $started}] s"
    }
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set failed [catch {exec $python scripts/rc_correlation.py $work_dir {*}$labels 2>@1} tables]
    puts $tables
    if {$failed} {
      utl::error FLW 94 "the comparison failed"
    }
  }
  default {
    utl::error FLW 95 "RC_STEP must be all, estimate or extract"
  }
}
