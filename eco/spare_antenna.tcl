# ANTENNA SESSION
# As in the late word round's antenna session, the held route takes the new
# diodes' nets. A net that a route takes is routed from its guides, and in the
# start some guides miss a pin that an earlier ECO round moved, which stops the
# detailed router (DRT-0218 in the 133 MHz ECO revision, on a net given a diode
# in the session's antenna round). Such nets are routed globally again ahead of
# the first detailed route. In the antenna rounds after it, every net without a
# wire or with changed pins is routed globally again, since a guide can cover a
# pin's box and still miss its layer.
source [file join [file dirname [info script]] held_route.tcl]

proc antenna_guides_cover_pins {net} {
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

rename eco_detailed_route held_detailed_route
proc eco_detailed_route {report iterations} {
  global held_pins
  set pins [net_pins]
  set bins [expr {[info exists held_pins] ? [dict create] : [held_cell_bins]}]
  global_route -start_incremental -allow_congestion
  set stale 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    set changed [expr {$wire eq "NULL" || ([info exists held_pins]
      && (![dict exists $held_pins $name] || [dict get $held_pins $name] ne [dict get $pins $name]))}]
    if {$changed || ([dict size $bins] && [held_over_cells $net $bins])} {
      if {([info exists held_pins] && $changed) || ![antenna_guides_cover_pins $net]} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr stale
      }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 3
  puts "antenna session: $stale nets routed globally again"
  held_detailed_route $report $iterations
}
