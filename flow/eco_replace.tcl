# Banned cells replaced by an allowed equivalent, sourced by flow/eco.tcl with the libraries and dont-use list
# read. The replacement has the same function and pins at x1 or more; a banned SLVT XOR or XNOR becomes LVT.
set banned [dict create]
foreach name $banned_cells {
  dict set banned $name 1
}
proc drive_strength {drive} {
  if {[string index $drive 0] eq "p"} {
    return [expr {double("0.[string range $drive 1 end]")}]
  }
  return [expr {double([string map {p .} $drive])}]
}
set name_pattern {^([A-Za-z0-9]+)x(p[0-9]+|[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(L|SL|R|SRAM)$}

# Allowed masters by family and flavour, with their drive
set allowed [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[dict exists $banned $name] || ![regexp $name_pattern $name -> base drive variant flavour]} {
      continue
    }
    set usable 1
    foreach pattern $repair_dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && [get_lib_cells -quiet $name] ne ""} {
      dict lappend allowed $base/$flavour [list [drive_strength $drive] $name]
    }
  }
}

set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} {
    continue
  }
  if {![regexp $name_pattern $name -> base drive variant flavour]} {
    utl::error FLW 73 "cannot read the drive of banned cell $name ([$inst getName])"
  }
  if {$flavour eq "SL" && [regexp {^X(N)?OR[0-9]+$} $base]} {
    set flavour L
  }
  set choice ""
  if {[dict exists $allowed $base/$flavour]} {
    set old_cell [lindex [get_lib_cells $name] 0]
    foreach candidate [lsort -real -index 0 [dict get $allowed $base/$flavour]] {
      lassign $candidate strength candidate_name
      if {$strength >= 1.0 && [sta::equiv_cells $old_cell [lindex [get_lib_cells $candidate_name] 0]]} {
        set choice $candidate_name
        break
      }
    }
  }
  if {$choice eq ""} {
    utl::error FLW 74 "[$inst getName]: banned $name has no allowed equivalent of x1 or more"
  }
  utl::info FLW 75 "[$inst getName] $name to $choice"
  replace_cell [$inst getName] $choice
  incr replaced
}
utl::info FLW 76 "$replaced banned instances replaced"
