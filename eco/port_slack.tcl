# Worst setup and hold slack of the ECO revision's request input and result
# outputs at each corner, under the revision's SDC (4.1 ns in, 3.9 ns out).
#
# Each corner is timed in a session of its own, as sign-off times it: the SDC
# counts the port budgets from the registers' mean clock arrival
# (at_mean_arrival), and with all three corners loaded in one session that
# reference came from one corner for all of them. The SPEF (PORT_SPEF) is the
# final stage's extraction of the timed database, with the rules that sign-off
# uses, its capacitance scaled for each corner as sign-off scales it. The script
# prints a table and exits 1 if any slack is negative.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corners.tcl]

foreach variable {PORT_DB PORT_SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL port_slack: $variable is not set or names no file"
    exit 1
  }
}
set port_script [file normalize [info script]]
set port_labels {req_strobe {req_strobe -from} res_* {{res_valid res_data[*]} -to}}

# ONE CORNER
if {[info exists ::env(PORT_CORNER)]} {
  set corner $::env(PORT_CORNER)
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(PORT_DB)
  set scaled $::env(PORT_WORK)/$corner.spef
  set source [open $::env(PORT_SPEF)]
  set copy [open $scaled w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * [dict get $view_capacitance $corner]}] $unit"
      incr units
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$units != 1} {
    puts "FAIL port_slack: $units C_UNIT lines in $::env(PORT_SPEF)"
    exit 1
  }
  # The parasitics go in ahead of the SDC, as in sign-off. at_mean_arrival picks
  # its reference register from the clock arrivals of the moment, and on bare
  # wires it chose one that reads 26 ps late with the SPEF (slow corner).
  read_spef $scaled
  set ::clock_tree_built 1
  set occ_mode func
  read_sdc [file join [file dirname $port_script] occ_eco.sdc]
  set_propagated_clock [all_clocks]
  foreach {label spec} $port_labels {
    lassign $spec ports direction
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "FAIL port_slack: no $delay path $direction $ports at $corner"
        exit 1
      }
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts [format "PORT %-16s %-10s %8s %8s" $corner $label {*}$slacks]
  }
  exit 0
}

# EVERY CORNER
if {[info exists ::env(PORT_WORK)]} {
  set work $::env(PORT_WORK)
} else {
  set work [file join [file dirname $::env(PORT_DB)] port_slack]
}
file mkdir $work
set rows {}
foreach corner $view_corners {
  if {[catch {exec env PORT_CORNER=$corner PORT_WORK=$work openroad -no_init -exit $port_script 2>@1} output]} {
    puts $output
    puts "FAIL port_slack: the session for $corner failed"
    exit 1
  }
  set found [regexp -all -inline -line {^PORT .*$} $output]
  if {[llength $found] != [dict size $port_labels]} {
    puts $output
    puts "FAIL port_slack: [llength $found] port lines from the session for $corner"
    exit 1
  }
  lappend rows {*}$found
}
puts [format "%-16s %-10s %8s %8s" corner ports setup hold]
set negative 0
foreach row $rows {
  lassign $row -> corner label setup hold
  puts [format "%-16s %-10s %8s %8s" $corner $label $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr negative
  }
}
if {$negative} {
  puts "FAIL port_slack: $negative negative slacks"
  exit 1
}
puts "PASS port_slack: request and result ports meet the revision's budgets at every corner"
