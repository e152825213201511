# HELD ROUTE
# The router's repair passes rip up wires beside their markers, and neither the
# FIXED wire type nor dont_touch keeps them. For each route of the round every net
# that keeps its wire is therefore made special and given its wire's shapes as
# special wires, which the router reads as fixed shapes and never writes back. Its
# guides are put aside meanwhile, since the router reads the guides of every net.
# Afterwards the special wires go, the net is plain again, and its own wire has
# not been touched.

set held_shape_type COREWIRE                ;# any type but NONE reads without end extension

# Patch rectangles of a wire as offsets from their origin, in wire order. The
# decoder does not return them in Tcl, so they are read from the opcodes (14 is
# a rectangle, followed by its four offsets).
proc held_patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $offsets
}

# The router reads a special rectangle as a centre line and a width, and stops on
# one that is odd in both directions (DRT-0102), so such a rectangle goes in as
# two overlapping halves of even height.
proc held_add_rect {swire layer x1 y1 x2 y2} {
  global held_shape_type
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] $held_shape_type
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 $held_shape_type
    return 2
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $held_shape_type
  return 1
}

# Segments and vias come from the path iterator, patches from the decoder's
# points and the opcodes.
proc held_copy_wire {net} {
  global held_shape_type
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] $held_shape_type
        incr boxes
      } else {
        incr boxes [held_add_rect $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set offsets ""
  set layer NULL
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y
      } $odb::dbWireDecoder_RECT {
        if {$offsets eq ""} {
          set offsets [held_patch_offsets $wire]
        }
        lassign [lindex $offsets 0] dx1 dy1 dx2 dy2
        set offsets [lrange $offsets 1 end]
        incr boxes [held_add_rect $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
  }
  return $boxes
}

# Bins of 10 um that the changed cells cover, each with the cells' boxes.
set held_bin 10000
proc held_cell_bins {} {
  global added moved resized held_bin
  set block [ord::get_db_block]
  set bins [dict create]
  foreach name [lsort -unique [concat $added $moved $resized]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $held_bin}]} {$bx <= [$box xMax] / $held_bin} {incr bx} {
      for {set by [expr {[$box yMin] / $held_bin}]} {$by <= [$box yMax] / $held_bin} {incr by} {
        dict lappend bins $bx,$by $rect
      }
    }
  }
  return $bins
}

# Whether a net's wire has a Metal1 or Metal2 shape, or a via from Metal1, over
# one of the boxes in bins: such a wire covers a changed cell's pins.
proc held_over_cells {net bins} {
  global held_bin
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $held_bin}]} {$bx <= $x2 / $held_bin} {incr bx} {
        for {set by [expr {$y1 / $held_bin}]} {$by <= $y2 / $held_bin} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach rect [dict get $bins $bx,$by] {
            lassign $rect cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# A net is routed when it has no wire, or when its pins changed since the last
# route (the antenna rounds' diodes). In the round's first route, a signal or
# clock net whose wire covers a new, moved or resized cell on Metal1 or Metal2 is
# routed again too and named in the nets report (reason over_cell): held, such
# wires left 64 Metal2 shorts at the new cells' pins, and with the signal nets
# alone released, 4 shorts with two clock leaf nets. The clock tree's cells and
# connections stay as they are. Every other net with a wire is held.
proc held_route_split {} {
  global held_pins changed_nets
  set pins [net_pins]
  set bins [expr {[info exists held_pins] ? [dict create] : [held_cell_bins]}]
  set routed {}
  set held {}
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend routed $net
      }
    } elseif {[info exists held_pins] && (![dict exists $held_pins $name]
                || [dict get $held_pins $name] ne [dict get $pins $name])} {
      lappend routed $net
    } elseif {[dict size $bins] && [$net getSigType] in {SIGNAL CLOCK} && [held_over_cells $net $bins]} {
      lappend routed $net
      dict set changed_nets $name over_cell
      incr over
    } else {
      lappend held $net
    }
  }
  puts "ECO held route: $over nets over changed cells routed again"
  return [list $routed $held]
}

proc eco_detailed_route {report iterations} {
  global route_seed held_pins
  set start [clock seconds]
  lassign [held_route_split] routed held

  # A net whose pins changed is routed again from its guides.
  set rerouted 0
  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  if {[llength $routed] == 0} {
    puts "ECO held route: no net to route"
    close [open $report w]
    set held_pins [net_pins]
    return
  }

  # HOLD
  set guides [dict create]
  set wires [dict create]
  set boxes 0
  foreach net $held {
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides $net $saved
    $net clearGuides
    incr boxes [held_copy_wire $net]
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    set wire [$net getWire]
    $wire detach
    dict set wires $net $wire
  }
  puts "ECO held route: [llength $routed] nets to route ($rerouted of them with changed pins), [llength $held] held as $boxes special shapes, [expr {[clock seconds] - $start}] s"

  # ROUTE
  detailed_route \
    -or_seed $route_seed \
    -output_drc $report \
    -droute_end_iter $iterations \
    -verbose 1

  # RELEASE
  set start [clock seconds]
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $wires $net] attach $net
    foreach saved [dict get $guides $net] {
      lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  set held_pins [net_pins]
  puts "ECO held route: [llength $held] nets released in [expr {[clock seconds] - $start}] s"
}
