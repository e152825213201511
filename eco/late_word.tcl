# LATE CONFIGURATION WORD
# The patched loader sets stage_rows to FIRST_ROWS in its reload branch, which
# the start holds instead. FIRST_ROWS is also the reset value, and every staged
# row flop resets to 0 (a flop that resets to 1 stores the inverted bit), so the
# reload clears each flop in its stored polarity:
#
#   D = D_start & !reload
#
# The loaders have no clock gate, and at REACH 8 the placement branch is
# constant, so no enable changes with it. reload is not a net of the start, but
# reload_done is set by it and reload needs reload_done low, so
#
#   reload = D(reload_done) & !Q(reload_done)
#
# Both gates are sg13g2_nor2b (Y = !A & B_N) and go ahead of the scan mux, on
# each flop's functional D pin. Registers are found by name in the three
# loaders, and new cells and nets are named after them, never alike, since a
# SPEF node of a net named like an instance reads as that instance's pin. The
# database escapes the brackets of a register's name.
set late_word_loaders {u_loader_prev u_loader_cur u_loader_next}
set late_word_rows 5
set late_word_bits 8
set late_word_reload_master sg13g2_nor2b_2
set late_word_clear_master sg13g2_nor2b_1

proc late_word_register {loader pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$loader/$pattern" [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc late_word_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "late_word: [$inst getName] has no connected pin $name"
  }
  return $iterm
}

proc late_word_cell {master name location} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "late_word: $name exists already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc late_word_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "late_word: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc late_word_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The held route's procedures serve the round's routes and the search for nets
# over the new cells below.
source [file join [file dirname [info script]] held_route.tcl]

set late_word_table {}
foreach loader $late_word_loaders {

  # REGISTERS
  set reload_done [late_word_register $loader {reload_done\$_DFF}]
  if {[dict size $reload_done] != 1} {
    error "late_word: $loader has [dict size $reload_done] reload_done flops, expected one"
  }
  set reload_done [lindex [dict values $reload_done] 0]
  set rows [late_word_register $loader {stage_rows\\?\[([0-9]+)\\?\]\$_DFF}]
  if {[dict size $rows] != $late_word_rows * $late_word_bits} {
    error "late_word: $loader has [dict size $rows] stage_rows flops, expected [expr {$late_word_rows * $late_word_bits}]"
  }
  foreach inst [concat $reload_done [dict values $rows]] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      error "late_word: [$inst getName] is a [[$inst getMaster] getName], expected a scan flop that resets to 0"
    }
  }
  set reload_next [[late_word_pin $reload_done D] getNet]
  set reload_state [[late_word_pin $reload_done Q] getNet]

  # RELOAD TERM AND CLEAR GATES
  # One reload gate for each staged row drives that row's eight clear gates, to
  # stay within the fanout limit of 8.
  for {set row 0} {$row < $late_word_rows} {incr row} {
    set flops {}
    for {set bit 0} {$bit < $late_word_bits} {incr bit} {
      lappend flops [dict get $rows [expr {$row * $late_word_bits + $bit}]]
    }
    set reload [late_word_cell $late_word_reload_master $loader/late_word_reload_gate_$row [late_word_centre $flops]]
    set reload_net [late_word_net $loader/late_word_reload_$row]
    [$reload findITerm A] connect $reload_state
    [$reload findITerm B_N] connect $reload_next
    [$reload findITerm Y] connect $reload_net

    foreach flop $flops {
      regexp {stage_rows\\?\[([0-9]+)\\?\]} [$flop getName] -> index
      set d_pin [late_word_pin $flop D]
      set d_start [$d_pin getNet]
      set clear [late_word_cell $late_word_clear_master $loader/late_word_clear_gate_$index [$flop getLocation]]
      set d_net [late_word_net $loader/late_word_stage_rows_d_$index]
      [$clear findITerm A] connect $reload_net
      [$clear findITerm B_N] connect $d_start
      [$clear findITerm Y] connect $d_net
      $d_pin disconnect
      $d_pin connect $d_net
      lappend late_word_table [list [$flop getName] [$clear getName] [$reload getName] [$d_start getName] [$d_net getName]]
    }
  }
}

# LEGALIZE AND ROUTE GLOBALLY
# The round's antenna repair, which comes next, routes the changed nets on its own
# and leaves a net within one gcell without guides (62 of the first run's new
# nets). So the new cells are legalized here, with every start cell locked, and
# their nets routed globally in an incremental pass of their own.
set late_word_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match */late_word_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend late_word_locked $inst
  }
}
detailed_placement
foreach inst $late_word_locked {
  $inst setPlacementStatus PLACED
}

# The held route routes again every net whose Metal1 or Metal2 wire covers a new
# cell. The grade's start keeps guides older than some nets' pins (its SRAM
# outputs), which stops the detailed router (DRT-0218), so these nets are routed
# globally here too. A pin taken off and put back marks a net for the router.
set added {}
foreach inst [$block getInsts] {
  if {[string match */late_word_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set moved {}
set resized {}
set late_word_bins [held_cell_bins]
set late_word_over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[held_over_cells $net $late_word_bins]} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr late_word_over
  }
}
puts "late_word: $late_word_over nets over the new cells routed globally again"
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_route -start_incremental -allow_congestion

# CHANGE TABLE
set fh [open $eco_prefix.late_word.txt w]
puts $fh "register clear_gate reload_gate d_start_net d_net"
foreach row $late_word_table {
  puts $fh [join $row " "]
}
close $fh
puts "late_word: [llength $late_word_table] staged row flops behind clear gates in [llength $late_word_loaders] loaders"

# TIMING OF THE CHANGE
# The new gates are sized by hand. Their paths are reported here with the start's
# parasitics and no wire on the new nets, and the round's figures after the
# route come from the extracted wires.
foreach loader $late_word_loaders {
  report_checks -path_delay max -through [get_pins $loader/late_word_reload_gate_0/Y] -format end -digits 3
  report_checks -path_delay min -through [get_pins $loader/late_word_reload_gate_0/Y] -format end -digits 3
}
