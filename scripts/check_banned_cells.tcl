# No instance of a cell that the late kit update bans (ODB, and BANNED for another list)
source flow/settings.tcl

set banned_file $build_dir/kit_update/banned_cells.txt
if {[info exists ::env(BANNED)]} {
  set banned_file $::env(BANNED)
}
if {![file readable $banned_file]} {
  utl::error FLW 80 "cannot read the banned cell list $banned_file"
}
set list_file [open $banned_file]
set banned {}
foreach name [split [read $list_file] "\n"] {
  if {$name ne ""} {
    dict set banned $name 0
  }
}
close $list_file
if {[dict size $banned] == 0} {
  utl::error FLW 81 "$banned_file names no cell"
}

read_db $::env(ODB)
set block [ord::get_db_block]

set instances 0
set found 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr banned $master
    if {$found < 20} {
      puts "banned [$inst getName] $master"
    }
    incr found
  }
}
if {$instances == 0} {
  utl::error FLW 82 "$::env(ODB) holds no instance"
}
dict for {master count} $banned {
  if {$count > 0} {
    puts [format "%6d %s" $count $master]
  }
}
puts "$found banned instances among $instances, [dict size $banned] cells banned"
if {$found > 0} {
  puts "FAIL $::env(ODB) holds $found instances of banned cells"
  exit 1
}
