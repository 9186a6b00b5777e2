# Runs one flow script (STAGE_SCRIPT) for the four-lane bank, with flow/lanes4_settings.tcl read after each settings file
# and flow/lanes4_route_settings.tcl after the routed stages' settings
# The stage scripts are the two-lane bank's own. Each reads the flow's settings files by source, so the wrapper
# reads the four-lane settings right after every one of them, in the same scope.
namespace eval lanes4 {
  variable settings_files [lmap file {flow/settings.tcl flow/late_settings.tcl flow/route_settings.tcl} {
    file normalize $file
  }]
}

rename ::source ::lanes4::source
proc ::source {args} {
  set result [uplevel 1 [linsert $args 0 ::lanes4::source]]
  set file [file normalize [lindex $args end]]
  if {$file in $::lanes4::settings_files} {
    uplevel 1 [list ::lanes4::source flow/lanes4_settings.tcl]
  }
  if {$file eq [file normalize flow/route_settings.tcl]} {
    uplevel 1 [list ::lanes4::source flow/lanes4_route_settings.tcl]
  }
  return $result
}

if {![info exists ::env(STAGE_SCRIPT)] || ![file readable $::env(STAGE_SCRIPT)]} {
  error "flow/lanes4_stage.tcl needs STAGE_SCRIPT, the flow script to run"
}
# An error would be reported at this line, so its trace is printed before the run stops.
if {[catch {source $::env(STAGE_SCRIPT)} message options]} {
  puts [dict get $options -errorinfo]
  exit 1
}
