source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL port_budgets: $message"
  exit 1
}

# Runs a command with its report in a string. The timer's own
# with_output_to_variable returns an error as its result, so it is not used.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    fail "$command: $error"
  }
  return $text
}

foreach variable {PORT_NETLIST PORT_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "$variable is not set or names no file"
  }
}
set sdc_file $::env(PORT_SDC)

# NETLIST AND CONSTRAINTS
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design occ
set messages [captured [list read_sdc $sdc_file]]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  fail "$sdc_file read with messages, first: $line"
}
puts [format "clk_core period %.3f ns from %s" [get_property [get_clocks clk_core] period] $sdc_file]

# REVISION BUDGETS
# Each delay is read from the timer's own path report, at both edges, because
# the SDC can set them apart.
set budgets {
  input  4.1 {req_strobe}
  output 3.9 {res_valid res_data[*]}
}

proc external_delay {direction port edge} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set report [captured [list report_checks $option $port -path_delay max -format full -digits 3]]
  set side [expr {$direction eq "input" ? "Startpoint" : "Endpoint"}]
  set name [get_full_name $port]
  if {![regexp -line "^$side: [string map {[ \\[ ] \\]} $name] \\($direction port clocked by clk_core\\)\$" $report]} {
    puts $report
    fail "no $edge path with $name as a $direction port on clk_core"
  }
  set lines [regexp -all -inline -line "^.*$direction external delay.*\$" $report]
  if {[llength $lines] != 1} {
    puts $report
    fail "[llength $lines] '$direction external delay' lines for $name $edge"
  }
  if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+-?[0-9]+\.[0-9]+\s+(?:[\^v]\s+)?(?:input|output) external delay$} \
      [lindex $lines 0] -> delay]} {
    fail "unparsed line for $name $edge: [lindex $lines 0]"
  }
  # The required side of an output path carries the delay with a minus sign.
  return [expr {$direction eq "input" ? $delay : -$delay}]
}

set checked 0
set short 0
foreach {direction budget patterns} $budgets {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "no ports match $patterns"
  }
  foreach port $ports {
    foreach edge {rise fall} {
      set delay [external_delay $direction $port $edge]
      incr checked
      if {$delay < $budget - 0.0005} {
        puts [format "FAIL port_budgets: %s %s %s delay %.3f ns is below the revision's %.1f ns" \
          [get_full_name $port] $edge $direction $delay $budget]
        incr short
      }
    }
  }
}
if {$short} {
  puts "FAIL port_budgets: $short of $checked port delays in $sdc_file are below the revision's budgets"
  exit 1
}
puts "PASS port_budgets: $checked request and result delays in $sdc_file meet 4.1 ns in and 3.9 ns out"
