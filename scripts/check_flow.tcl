source [file join [file dirname [info script]] .. flow settings.tcl]

set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/occ/placed.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/occ.sdc"}]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set passed 0
set failed 0

proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failed
  }
}

proc warnings {text} {
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$|^(?:Warning|Error): .*$} $text]
}

# CONSTRAINTS
# Any warning while reading means a pattern or object that matches nothing.
set read_error [catch {tee -variable sdc_text -quiet [list read_sdc $sdc]} message]
if {$read_error} {
  verdict "constraints read" [list $message]
} else {
  verdict "constraints read" [warnings $sdc_text]
}

# The asynchronous resets carry set_max_delay and no input delay, so they are the
# only ports that check_setup may list without one.
set problems {}
foreach option {-unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks} {
  tee -variable setup_text -quiet [list check_setup -verbose $option]
  foreach line [split [string trim $setup_text] \n] {
    if {[string trim $line] ne ""} {
      lappend problems "$option: $line"
    }
  }
}
tee -variable setup_text -quiet {check_setup -verbose -no_input_delay}
foreach line [lrange [split [string trim $setup_text] \n] 1 end] {
  if {[string trim $line] ni {rst_core_n rst_fab_n}} {
    lappend problems "-no_input_delay: [string trim $line]"
  }
}
# check_setup does not list an output port without an output delay. A port driven
# by a tie cell, through buffers, has no path and is left to the netlist checks.
proc tied_output {block name} {
  set net [[$block findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[llength [find_timing_paths -to $port -path_delay max]] == 0 && ![tied_output $block $name]} {
    lappend problems "unconstrained output $name"
  }
}
verdict "check_setup" $problems

# PLACEMENT
set placement_error [catch {tee -variable placement_text -quiet {check_placement -verbose}} message]
set problems [warnings $placement_text]
if {$placement_error} {
  lappend problems $message
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend problems "$unplaced instances are not placed"
}
verdict "check_placement" $problems

# MACROS
# Each SRAM lies inside the core, on the manufacturing grid, fixed, and clear of
# every other SRAM.
set problems {}
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  lappend problems "[llength $macros] macros, expected 9"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict "macro placement" $problems

# SUPPLY CONNECTIONS
# global_connect must have put every supply pin on the net of its kind.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
verdict "supply pins" $problems

foreach net {VDD VSS} {
  set grid_error [catch {tee -variable grid_text -quiet [list check_power_grid -net $net]} message]
  set problems [warnings $grid_text]
  if {$grid_error} {
    lappend problems $message
  }
  verdict "check_power_grid $net" $problems
}

puts "check_flow: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
