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
set late_word_trunk_master sg13g2_buf_16
set late_word_buffer_master sg13g2_buf_8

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
  # reload comes late in the cycle, and a row's flops spread over some 300 um.
  # The reload gate and a trunk buffer stand beside reload_done, so that its D
  # net gains one short load, and a buffer for each staged row drives that row's
  # eight clear gates. With five reload gates on D, that net took 1.5 ns at the
  # slow corner and the 133 MHz base missed setup by 0.80 ns. With the row
  # buffers on the reload gate alone, the grade missed it by 0.66 ns.
  set reload [late_word_cell $late_word_reload_master $loader/late_word_reload_gate [$reload_done getLocation]]
  set reload_gate_net [late_word_net $loader/late_word_reload_gate_y]
  [$reload findITerm A] connect $reload_state
  [$reload findITerm B_N] connect $reload_next
  [$reload findITerm Y] connect $reload_gate_net
  set trunk [late_word_cell $late_word_trunk_master $loader/late_word_reload_trunk [$reload_done getLocation]]
  set reload_net [late_word_net $loader/late_word_reload]
  [$trunk findITerm A] connect $reload_gate_net
  [$trunk findITerm X] connect $reload_net

  for {set row 0} {$row < $late_word_rows} {incr row} {
    set flops {}
    for {set bit 0} {$bit < $late_word_bits} {incr bit} {
      lappend flops [dict get $rows [expr {$row * $late_word_bits + $bit}]]
    }
    set buffer [late_word_cell $late_word_buffer_master $loader/late_word_reload_buffer_$row [late_word_centre $flops]]
    set row_net [late_word_net $loader/late_word_reload_$row]
    [$buffer findITerm A] connect $reload_net
    [$buffer findITerm X] connect $row_net

    foreach flop $flops {
      regexp {stage_rows\\?\[([0-9]+)\\?\]} [$flop getName] -> index
      set d_pin [late_word_pin $flop D]
      set d_start [$d_pin getNet]
      set clear [late_word_cell $late_word_clear_master $loader/late_word_clear_gate_$index [$flop getLocation]]
      set d_net [late_word_net $loader/late_word_stage_rows_d_$index]
      [$clear findITerm A] connect $row_net
      [$clear findITerm B_N] connect $d_start
      [$clear findITerm Y] connect $d_net
      $d_pin disconnect
      $d_pin connect $d_net
      lappend late_word_table [list [$flop getName] [$clear getName] [$buffer getName] [$d_start getName] [$d_net getName]]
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
# cell, from the guides that it keeps. The grade's start holds guides that miss
# pins of some of those nets (its SRAM outputs, moved by its ECO rounds), which
# stops the detailed router (DRT-0218), so such nets are routed globally here
# too. A pin taken off and put back marks a net for the global router. Renewing
# the guides of every net over the new cells instead left 218 markers after 14
# iterations on the 133 MHz base, against none with the kept guides.
proc late_word_guides_cover_pins {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set covered 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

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
set late_word_stale 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[held_over_cells $net $late_word_bins]} {
    incr late_word_over
    if {![late_word_guides_cover_pins $net]} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      incr late_word_stale
    }
  }
}
puts "late_word: $late_word_over nets over the new cells, $late_word_stale of them with guides that miss a pin routed globally again"
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_route -start_incremental -allow_congestion

# CHANGE TABLE
set fh [open $eco_prefix.late_word.txt w]
puts $fh "register clear_gate row_buffer d_start_net d_net"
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
  report_checks -path_delay max -through [get_pins $loader/late_word_reload_gate/Y] -format end -digits 3
  report_checks -path_delay min -through [get_pins $loader/late_word_reload_gate/Y] -format end -digits 3
}
