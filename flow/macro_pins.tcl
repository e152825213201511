# MACRO PIN LIMITS
# Sourced by the ECO round and the final stage.

# Pins on the nets of macro pins that break a slew or capacitance limit.
# report_check_types -violators, and the violation counts, leave out a pin whose
# limit the Liberty sets on its bus (the SRAM's A_DOUT, 64 fF at the slow corner),
# while the worst-pin report and the per-net report apply it: sign-off read
# A_DOUT[17] at 64.58 fF where the flow listed no violator. Each such net is
# therefore checked on its own.
proc macro_pin_violators {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set pins [dict create]
  dict for {name -} $nets {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      error "macro_pin_violators: net $name not found once by get_nets"
    }
    foreach check {-max_slew -max_capacitance} {
      uplevel #0 [list tee -variable ::macro_check_text -quiet [list report_check_types $check -net $sta_net -digits 4 -no_line_splits]]
      foreach line [split $::macro_check_text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
          dict set pins $pin $check
        } elseif {[regexp {VIOLATED} $line]} {
          error "macro_pin_violators: unparsed line of report_check_types: $line"
        }
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "macro_pin_violators: no net on a macro pin"
  }
  return $pins
}

# Appends the macro pins' violators to a stage's electrical report.
proc report_macro_pins {report} {
  set summary [open $report a]
  puts $summary "\nmacro pins over a slew or capacitance limit (report_check_types -net on each net of a macro pin)"
  set pins [macro_pin_violators]
  dict for {pin check} $pins {
    puts $summary "$pin $check"
  }
  puts $summary "[dict size $pins] macro pins over a limit"
  close $summary
  puts "MACRO PINS [dict size $pins] over a slew or capacitance limit"
}
