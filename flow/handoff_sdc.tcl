# Hand-off SDC of lopburi_bank for one mode and corner, with the port budgets in numbers
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set sdc_file [file normalize constraints/$design.$mode.sdc]

read_db $build_dir/6_final.odb
read_routed_libraries $corner
read_spef $build_dir/6_final.spef

# Recorded SDC commands
# While the committed file is read, each SDC command is recorded with its line and arguments, and each reference
# pin that at_mean_arrival gives with the line that asked for it. A command we can't translate stops the script.
namespace eval handoff {
  variable calls {}
  variable references {}
  variable depth 0
  variable sdc_file $::sdc_file
}

proc handoff::note {command arguments} {
  variable depth
  variable calls
  variable sdc_file
  if {$depth > 0} {
    return
  }
  set frame [info frame -2]
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $sdc_file} {
    utl::error FLW 131 "$command is called outside $sdc_file, so its comments can't be kept"
  }
  lappend calls [list [dict get $frame line] $command $arguments]
}

set translated {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell set_drive set_load
  set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing group_path set_max_transition set_max_fanout set_max_capacitance
  set_min_pulse_width set_max_time_borrow set_data_check set_clock_gating_check}
set wrapped {}
foreach command [concat [info commands set_*] [info commands create_*] [info commands unset_*] \
    [info commands delete_*] [info commands remove_*] group_path] {
  if {[info commands ::$command] eq "" || $command in $wrapped} {
    continue
  }
  lappend wrapped $command
  rename ::$command ::handoff::$command
  if {$command in $translated} {
    proc ::$command {args} [string map [list COMMAND $command] {
      ::handoff::note COMMAND $args
      set call [linsert $args 0 ::handoff::COMMAND]
      incr ::handoff::depth
      set code [catch {uplevel 1 $call} result options]
      incr ::handoff::depth -1
      return -options $options $result
    }]
  } else {
    proc ::$command {args} [string map [list COMMAND $command] {
      if {$::handoff::depth == 0} {
        utl::error FLW 132 "COMMAND in the committed SDC has no translation"
      }
      set call [linsert $args 0 ::handoff::COMMAND]
      uplevel 1 $call
    }]
  }
}

# Reference pins
rename ::source ::handoff::source
proc ::source {args} {
  set call [linsert $args 0 ::handoff::source]
  set code [catch {uplevel 1 $call} result options]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::handoff::at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::handoff::at_mean_arrival
    proc ::at_mean_arrival {clock} {
      set words [::handoff::at_mean_arrival $clock]
      set frame [info frame -1]
      if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $::handoff::sdc_file} {
        utl::error FLW 131 "at_mean_arrival is called outside $::handoff::sdc_file"
      }
      if {![dict exists $words -reference_pin]} {
        utl::error FLW 133 "at_mean_arrival $clock gives no reference pin, so the database has no clock tree"
      }
      lappend ::handoff::references [list [dict get $frame line] [dict get $words -clock] [dict get $words -reference_pin]]
      return $words
    }
  }
  return -options $options $result
}

# Committed SDC
# The file is sourced, because read_sdc evaluates each command apart and loses its line.
set ::clock_tree_built 1
source $sdc_file
rename ::source {}
rename ::handoff::source ::source
foreach command $wrapped {
  rename ::$command {}
  rename ::handoff::$command ::$command
}

# Timing as in the final stage
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
if {![llength $handoff::references]} {
  utl::error FLW 134 "$sdc_file asks for no reference register"
}

# Clock arrival (ps) at a register clock pin from the rising edge, early (min) or late (max)
proc clock_arrival {pin clock side} {
  set edge_time [[sta::find_clock $clock] time rise]
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] && $name eq $clock} {
      if {$mark ne "^"} {
        utl::error FLW 135 "[get_full_name $pin] sees a falling edge of $clock"
      }
      lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    }
  }
  $paths finish
  if {![llength $times]} {
    utl::error FLW 136 "no propagated arrival of $clock at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# SDC text
# The objects of one argument, by name
proc object_text {objects} {
  set flat [concat {*}$objects]
  while {$flat ne [concat {*}$flat]} {
    set flat [concat {*}$flat]
  }
  set types [lsort -unique [lmap object $flat {regsub {^_[0-9a-f]+_p_} $object {}}]]
  if {![llength $flat] || [llength $types] != 1} {
    utl::error FLW 137 "can't name the objects $objects"
  }
  set names [lmap object $flat {get_full_name $object}]
  switch $types {
    Port {
      foreach {all_command} {all_inputs all_outputs} {
        if {[lsort $names] eq [lsort [lmap port [$all_command] {get_full_name $port}]]} {
          return "\[$all_command\]"
        }
      }
      return "\[get_ports [braced [bus_patterns $names]]\]"
    }
    Clock {
      set names [lmap clock $flat {get_name $clock}]
      if {[lsort $names] eq [lsort [lmap clock [all_clocks] {get_name $clock}]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [braced $names]\]"
    }
    Pin { return "\[get_pins [braced [lmap name $names {escape_brackets $name}]]\]" }
    Instance { return "\[get_cells [braced [lmap name $names {escape_brackets $name}]]\]" }
    Net { return "\[get_nets [braced [lmap name $names {escape_brackets $name}]]\]" }
    LibertyCell { return "\[get_lib_cells [braced $names]\]" }
    default { utl::error FLW 137 "can't name objects of type $types" }
  }
}

# Names in braces
proc braced {names} {
  if {[llength $names] == 1 && [regexp {^[\w.]+$} $names]} {
    return $names
  }
  if {[regexp {[{}\s]} [join $names ""]]} {
    utl::error FLW 137 "can't write the names $names"
  }
  return "{[join $names]}"
}

# A bus is written as base[*] only when every bit of it is in the list.
proc bus_patterns {names} {
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]
        && [llength [lsearch -all -glob -inline $names "$base\\\[*\\\]"]] == [llength [get_ports "$base\[*\]"]]} {
      set name "$base\[*\]"
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return $patterns
}

proc command_text {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[regexp {_p_[A-Za-z]+$} [lindex [concat {*}$argument] 0]]} {
      lappend words [object_text $argument]
    } elseif {[regexp {^[-\w.*]+$} $argument]} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# A port delay against a reference register becomes one command a side, its budget moved by the reference's
# arrival, early for -min and late for -max. The arrival delays an input and gives an output more time. OpenSTA
# times an output's setup against the late arrival too, and gives a reference pin no reconvergence credit, so the
# numbers give exactly the committed slack.
proc port_delay_text {command arguments} {
  set args $arguments
  sta::parse_key_args $command args keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -level_sensitive -add_delay -source_latency_included -network_latency_included} 1
  if {![info exists keys(-reference_pin)]} {
    return [list [command_text $command $arguments]]
  }
  foreach flag {-clock_fall -level_sensitive -source_latency_included -network_latency_included} {
    if {[info exists flags($flag)]} {
      utl::error FLW 138 "$command $flag with -reference_pin has no translation"
    }
  }
  lassign $args budget ports
  set clock $keys(-clock)
  set pin $keys(-reference_pin)
  set sides {}
  foreach side {min max} {
    if {[info exists flags(-$side)]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  set lines {}
  foreach side $sides {
    set words [list $command -clock $clock]
    foreach flag {-rise -fall -add_delay} {
      if {[info exists flags($flag)]} {
        lappend words $flag
      }
    }
    set arrival [clock_arrival $pin $clock $side]
    set delay [format %.3f [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]]
    lappend words -$side $delay [object_text $ports]
    lappend lines [join $words]
  }
  return $lines
}

# Hand-off file
# The committed file is copied line by line: comments and blank lines as they are, each command by its
# translation and the at_mean_arrival lines by a note of the reference registers. Tcl that sets no constraint is
# left out.
set input [open $sdc_file]
set sdc_lines [split [string trimright [read $input]] "\n"]
close $input
set text_out [list "[lindex $sdc_lines 0], $corner corner of $build_dir: written by flow/handoff_sdc.tcl from\
  constraints/[file tail $sdc_file]"]
set propagated 0
for {set line 2} {$line <= [llength $sdc_lines]} {incr line} {
  set text [lindex $sdc_lines [expr {$line - 1}]]
  set lines {}
  if {[regexp {^\s*(#|$)} $text]} {
    lappend lines $text
  }
  foreach reference [lsearch -all -inline -index 0 $handoff::references $line] {
    lassign $reference - clock pin
    if {!$propagated} {
      lappend lines "# Each budget below is the committed one moved by the reference register's clock arrival at $corner," \
        "# early for -min and late for -max: inputs add it and outputs subtract it. The budgets hold only with" \
        "# propagated clocks." \
        "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    lappend lines [format "# %s reference: %s, clock arrival %.3f early and %.3f late" $clock [get_full_name $pin] \
      [clock_arrival $pin $clock min] [clock_arrival $pin $clock max]]
  }
  foreach call [lsearch -all -inline -index 0 $handoff::calls $line] {
    lassign $call - command arguments
    if {$command in {set_input_delay set_output_delay}} {
      lappend lines {*}[port_delay_text $command $arguments]
    } else {
      lappend lines [command_text $command $arguments]
    }
  }
  if {![llength $lines] && [regexp {^\s*(set_|create_|unset_|delete_|remove_|group_path|read_sdc|source)} $text]
      && ![string match "source /opt/signoff/*" [string trim $text]]} {
    utl::error FLW 139 "line $line of $sdc_file sets nothing that was recorded: $text"
  }
  foreach text $lines {
    if {$text ne "" || [lindex $text_out end] ne ""} {
      lappend text_out $text
    }
  }
}

set output [open $out_file w]
puts $output [join $text_out "\n"]
close $output
utl::info FLW 130 "wrote $out_file: [llength $handoff::calls] commands, [llength $handoff::references] reference registers"
