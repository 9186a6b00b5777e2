# Hold delay by pin, sourced after the tree: a chain of buffers right before every pin that misses hold, shared
# where every load of a net misses
#
# repair_timing -hold took over 30 minutes without finishing its first pass on the 12,000 missing pins (most of
# them scan inputs, macro write data and port inputs), so the bulk is placed here in one pass. Each chain gets
# enough FF delay for the pin's miss plus the margin, but never more SS delay than the pin's setup slack allows.
# repair_timing then mends what is left.

# Endpoint slacks from a report in the end format: {pin slack ...}
proc endpoint_slacks {path_delay scene file} {
  report_checks -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -scenes $scene > $file
  set slacks {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  close $report
  return $slacks
}

# Chains from an earlier call keep their names, and dbInst_create returns NULL for a name that is taken, so the
# numbering goes on past them.
proc free_delay_index {block index} {
  while {[$block findInst hold_delay_$index] ne "NULL" || [$block findNet hold_delay_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Pins whose hold slack is below the floor (ps) get a chain; by default only those that miss.
proc hold_delay {buffer_name step_ff_ps step_ss_ps margin_ps setup_reserve_ps report_dir {floor_ps 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set holds [endpoint_slacks min FF $report_dir/hold_delay_min.rpt]
  set setups [endpoint_slacks max SS $report_dir/hold_delay_max.rpt]
  set plans {}
  dict for {name hold} $holds {
    if {$hold >= $floor_ps} continue
    set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 1e9}]
    set wanted [expr {int(ceil((max(-$hold, 0) + $margin_ps) / $step_ff_ps))}]
    set allowed [expr {int(floor(($setup - $setup_reserve_ps) / $step_ss_ps))}]
    set stages [expr {min($wanted, $allowed)}]
    if {$stages < 1} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lappend plans [list $iterm $stages]
  }
  set inserted 0
  set index 0
  # A net whose every load misses hold (a port input that feeds two slots, say) takes the chain that all of them
  # need once, at its driver's side; each load then gets only what it needs beyond that.
  set by_net {}
  foreach plan $plans {
    dict lappend by_net [[lindex $plan 0] getNet] $plan
  }
  set plans {}
  set shared_nets 0
  dict for {net net_plans} $by_net {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $net_plans] < 2 || [llength $loads] != [llength $net_plans] || [llength [$net getBTerms]] > 0} {
      lappend plans {*}$net_plans
      continue
    }
    set shared [tcl::mathfunc::min {*}[lmap plan $net_plans {lindex $plan 1}]]
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
    }
    set location [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
    for {set stage 0} {$stage < $shared} {incr stage} {
      set index [free_delay_index $block $index]
      set buffer [odb::dbInst_create $block $master hold_delay_$index]
      set delay_net [odb::dbNet_create $block hold_delay_net_$index]
      incr index
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net $delay_net
      incr inserted
    }
    foreach iterm $loads {
      $iterm connect $net
    }
    foreach plan $net_plans {
      lassign $plan iterm stages
      if {$stages > $shared} {
        lappend plans [list $iterm [expr {$stages - $shared}]]
      }
    }
    incr shared_nets
  }
  foreach plan $plans {
    lassign $plan iterm stages
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index [free_delay_index $block $index]
      set buffer [odb::dbInst_create $block $master hold_delay_$index]
      set delay_net [odb::dbNet_create $block hold_delay_net_$index]
      incr index
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net $delay_net
      incr inserted
    }
    $iterm connect $net
  }
  utl::info FLW 33 "hold delay: $shared_nets nets with a shared chain, [llength $plans] pins with a chain of their\
    own, $inserted buffers"
}
