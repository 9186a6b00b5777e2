# Port timing of lopburi_bank, one side and one corner a session: the Liberty models in a wrapper, or the flat
# netlist
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

# The kit's suppression file calls OpenROAD's suppress_message, which plain sta names suppress_msg.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

set corner $::env(CORNER)
set side $::env(SIDE)
set transitions $::env(TRANSITIONS)
set output $::env(OUTPUT)

if {$side eq "model"} {
  # The late model gives the maximum delays and the early model the minimum ones, as a chip timing run reads them.
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(MODEL_EARLY)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
} elseif {$side eq "flat"} {
  read_routed_libraries $corner
  read_verilog $build_dir/6_final.v
  link_design $design
  read_spef $build_dir/6_final.spef
} else {
  error "SIDE must be model or flat, not $side"
}

# Clocks as the model was written, no derate and no uncertainty
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
# The load is set once, before any timing. This OpenSTA drops the parasitics of a port's net when the port's load
# is changed after timing.
set_load 10 [all_outputs]

# Port groups: name, clock of the interface, ports
set input_groups {
  cmd_valid   clk  cmd_valid
  cmd_data    clk  cmd_data[*]
  cmd_fill    clk  cmd_fill[*]
  apb_paddr   pclk apb_paddr[*]
  apb_psel    pclk apb_psel
  apb_penable pclk apb_penable
  apb_pwrite  pclk apb_pwrite
  apb_pwdata  pclk apb_pwdata[*]
  apb_pstrb   pclk apb_pstrb[*]
  apb_pprot   pclk apb_pprot[*]
}
set output_groups {
  cmd_ready   clk  cmd_ready
  rsp_valid   clk  rsp_valid
  rsp_data    clk  rsp_data[*]
  rsp_status  clk  rsp_status[*]
  apb_pready  pclk apb_pready
  apb_prdata  pclk apb_prdata[*]
  apb_pslverr pclk apb_pslverr
  apb_irq     pclk apb_irq
}
set inputs {}
foreach {group home pattern} $input_groups {
  lappend inputs {*}[get_ports $pattern]
}
set outputs {}
set output_group [dict create]
foreach {group home pattern} $output_groups {
  foreach port [get_ports $pattern] {
    lappend outputs $port
    dict set output_group [get_full_name $port] $group
  }
}

set records {}
proc record {transition clock group port quantity value} {
  global records
  lappend records [join [list $transition $clock $group $port $quantity [format %.3f $value]] "\t"]
}

# Worst constraint from the given inputs against the edge of each clock at its port, as write_timing_model
# defines it. The inputs carry an input delay of 0, so the data arrival is the path's delay.
proc input_constraints {transition clocks group ports name} {
  set worst [dict create]
  foreach end [find_timing_paths -from $ports -path_delay min_max -group_path_count 1] {
    set clock [get_name [$end target_clk]]
    if {[$end is_output_delay] || [lsearch $clocks $clock] < 0} {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    if {[$end min_max] eq "max"} {
      set key [list $clock setup]
      set value [expr {$arrival - $latency + [$end margin]}]
    } else {
      set key [list $clock hold]
      set value [expr {$latency - $arrival + [$end margin]}]
    }
    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  dict for {key value} $worst {
    record $transition [lindex $key 0] $group $name [lindex $key 1] [sta::time_sta_ui $value]
  }
}

# Port delays on both clocks, set once. This OpenSTA reads freed memory in the search after unset_input_delay,
# which crashed some sessions. Each path is timed on one clock only, and paths from the inputs to the outputs
# are cut so that only register paths reach the outputs.
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock pclk -add_delay $inputs
set_output_delay 0 -clock clk $outputs
set_output_delay 0 -clock pclk -add_delay $outputs
set_false_path -from $inputs -to $outputs

# Groups at every transition on both clocks, bits at the first transition on their own clock only. A query from
# one port takes about half a second on the flat bank.
set start [clock seconds]
foreach transition $transitions {
  set_input_transition $transition [all_inputs]
  foreach {group home pattern} $input_groups {
    set ports [get_ports $pattern]
    input_constraints $transition {clk pclk} $group $ports *
    if {$transition eq [lindex $transitions 0]} {
      foreach port $ports {
        input_constraints $transition $home $group $port [get_full_name $port]
      }
    }
  }

  # The arrival at an output with an output delay of 0 is the clock-to-output delay of the edge at 0.
  foreach end [find_timing_paths -to $outputs -path_delay min_max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set port [get_full_name [$end pin]]
    set quantity [expr {[$end min_max] eq "max" ? "output_max" : "output_min"}]
    record $transition [get_name [$end target_clk]] [dict get $output_group $port] $port $quantity \
      [sta::time_sta_ui [$end data_arrival_time]]
  }
}

set stream [open $output w]
puts $stream [join {transition clock group port quantity value} "\t"]
puts $stream [join $records "\n"]
close $stream
puts "compare_model: $side $corner, [llength $records] values in [expr {[clock seconds] - $start}] s"
