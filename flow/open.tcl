source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# CORNERS
# Setup is timed and repaired at the slow corner, hold at both.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Reads the SDC and stops on any warning, so that a pattern matching nothing fails the stage.
proc read_constraints {} {
  global project_root sdc_messages
  uplevel #0 [list tee -variable sdc_messages -quiet [list read_sdc $project_root/constraints/occ.sdc]]
  set messages $sdc_messages
  puts $messages
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading occ.sdc"
  }
}
set project_root [file normalize [file join [file dirname [info script]] ..]]

source [file join [file dirname [info script]] report.tcl]
