# SPARE CELLS
# One cluster of spare cells goes into every 200 x 200 um tile of the core that
# has free standard-cell sites, on sites near the tile's centre. A later fix of a
# few gates then changes only metal and via masks. Spares are named
# spare_<tile>_<kind>_<n>, their inputs go to the cluster's tie cells, their
# outputs stay open, and they are dont_touch. The flop sits in reset with its
# clock tied low, so it is no sink of the clock tree and on no scan chain.
set spare_tile 200.0                      ;# um
set spare_cluster {
  inv     sg13g2_inv_2         low
  inv     sg13g2_inv_2         low
  buf     sg13g2_buf_2         low
  buf     sg13g2_buf_4         low
  nand2   sg13g2_nand2_2       high
  nand2   sg13g2_nand2_2       high
  nor2    sg13g2_nor2_2        low
  nor2    sg13g2_nor2_2        low
  nand2b  sg13g2_nand2b_2      high
  nor2b   sg13g2_nor2b_2       low
  a21oi   sg13g2_a21oi_2       high
  o21ai   sg13g2_o21ai_1       low
  xor2    sg13g2_xor2_1        low
  mux2    sg13g2_mux2_2        low
  sdfrbpq sg13g2_sdfrbpq_1     low
  dlygate sg13g2_dlygate4sd3_1 low
  dlygate sg13g2_dlygate4sd3_1 low
  diode   sg13g2_antennanp     low
  diode   sg13g2_antennanp     low
  tielo   sg13g2_tielo         -
  tiehi   sg13g2_tiehi         -
}

# Sites are scored by their distance from the tile's centre plus a cost for each
# Metal1 or Metal2 wire over them, since every such net is routed again. Wires of
# clock nets and of nets on paths with little slack are never covered: their
# route again would move the tree's skew or a closed path.
set spare_wire_cost 4.0                   ;# um of distance for a wire over one site
set spare_setup_guard 0.20                ;# ns at the slow corner
set spare_hold_guard 0.08                 ;# ns at the fast corner
set spare_reach 90.0                      ;# um from the centre, within the tile

source [file join [file dirname [info script]] held_route.tcl]

set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile [expr {round($spare_tile * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set site [expr {round($site_width * $dbu)}]

# BLOCKED AREAS
# SRAMs with their halo, the fence regions and the fabric band's keep-out: the
# span of the fabric pins, widened by 10 um, over the core's height.
set blocked {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band_west ""
set band_east ""
foreach bterm [$block getBTerms] {
  if {[regexp {^(fab_in|fab_out)\[|^(clk_fab|rst_fab_n)$} [$bterm getName]]} {
    set box [$bterm getBBox]
    set band_west [expr {$band_west eq "" ? [$box xMin] : min($band_west, [$box xMin])}]
    set band_east [expr {$band_east eq "" ? [$box xMax] : max($band_east, [$box xMax])}]
  }
}
if {$band_west eq ""} {
  error "spare: no fabric pins found"
}
set band_margin [expr {round(10.0 * $dbu)}]
lappend blocked [list [expr {$band_west - $band_margin}] [$core yMin] [expr {$band_east + $band_margin}] [$core yMax]]

# ROWS
# Each row's placed cells as site intervals, fill removed by the round already.
set rows [dict create]
set row_orient [dict create]
set row_span [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set row_orient $y [$row getOrient]
  if {[dict exists $row_span $y]} {
    dict lappend row_span $y [list [$box xMin] [$box xMax]]
  } else {
    dict set row_span $y [list [list [$box xMin] [$box xMax]]]
  }
  dict set rows $y {}
}
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Free site intervals of a row between x1 and x2, outside the blocked areas and,
# unless told otherwise, the placed cells.
proc spare_free {y x1 x2 {with_cells 1}} {
  global rows row_span row_height_dbu site core_x0 blocked
  set free {}
  foreach span [dict get $row_span $y] {
    lassign $span sx1 sx2
    set lo [expr {max($sx1, $x1)}]
    set hi [expr {min($sx2, $x2)}]
    if {$lo < $hi} {
      lappend free [list $lo $hi]
    }
  }
  set taken [expr {$with_cells ? [dict get $rows $y] : {}}]
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$by1 < $y + $row_height_dbu && $y < $by2} {
      lappend taken [list $bx1 $bx2]
    }
  }
  foreach used $taken {
    lassign $used ux1 ux2
    set next {}
    foreach interval $free {
      lassign $interval lo hi
      if {$ux2 <= $lo || $ux1 >= $hi} {
        lappend next $interval
        continue
      }
      if {$ux1 > $lo} {
        lappend next [list $lo $ux1]
      }
      if {$ux2 < $hi} {
        lappend next [list $ux2 $hi]
      }
    }
    set free $next
  }
  set result {}
  foreach interval $free {
    lassign $interval lo hi
    set lo [expr {$core_x0 + (($lo - $core_x0 + $site - 1) / $site) * $site}]
    set hi [expr {$core_x0 + (($hi - $core_x0) / $site) * $site}]
    if {$lo < $hi} {
      lappend result [list $lo $hi]
    }
  }
  return $result
}

# TILES
# A tile belongs to the standard-cell area when at least a third of it is rows
# outside the blocked areas. Smaller remnants beside the SRAMs and the band would
# take clusters beyond the 3% limit of ECO cells, and their neighbours' spares
# are within reach of them.
set spare_min_area [expr {$spare_tile * $spare_tile / 3.0}]
set core_width [expr {[$core xMax] - $core_x0}]
set core_height [expr {[$core yMax] - $core_y0}]
set columns [expr {($core_width + $tile - 1) / $tile}]
set tile_rows [expr {($core_height + $tile - 1) / $tile}]
set tiles {}
set spare_small {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {$core_x0 + $column * $tile}]
    set y1 [expr {$core_y0 + $row * $tile}]
    set x2 [expr {min($x1 + $tile, [$core xMax])}]
    set y2 [expr {min($y1 + $tile, [$core yMax])}]
    set area 0.0
    foreach y [dict keys $rows] {
      if {$y >= $y1 && $y + $row_height_dbu <= $y2} {
        foreach interval [spare_free $y $x1 $x2 0] {
          set area [expr {$area + ([lindex $interval 1] - [lindex $interval 0]) / double($dbu) * $row_height}]
        }
      }
    }
    if {$area >= $spare_min_area} {
      lappend tiles [list [format x%02dy%02d $column $row] $x1 $y1 $x2 $y2]
    } else {
      lappend spare_small [list [format x%02dy%02d $column $row] [format %.0f $area]]
    }
  }
}
puts "spare: [llength $tiles] tiles in the standard-cell area, [llength $spare_small] smaller ($spare_small)"

# GUARDED NETS
# Nets on the worst setup path to each endpoint within the setup guard, on the
# worst hold path to each endpoint within the hold guard, and every clock net.
set guarded [dict create]
set guarded_paths 0
foreach {corner delay guard} [list slow max $spare_setup_guard fast min $spare_hold_guard] {
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -slack_max $guard \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    incr guarded_paths
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set guarded [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set guarded [$net getName] 1
  }
}
puts "spare: [dict size $guarded] guarded nets from $guarded_paths paths and the clock nets"

# WIRES OVER SITES
# Per row, the Metal1 and Metal2 shapes and Via1 cuts within reach of a tile's
# centre, counted over each site they cover. A guarded net's shape marks its
# sites as closed.
set windows {}
foreach tile_entry $tiles {
  lassign $tile_entry name x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  lappend windows [list [expr {max($x1, $cx - $reach)}] [expr {max($y1, $cy - $reach)}] \
    [expr {min($x2, $cx + $reach)}] [expr {min($y2, $cy + $reach)}]]
}
set window_bins [dict create]
foreach window $windows {
  lassign $window x1 y1 x2 y2
  for {set bx [expr {$x1 / $tile}]} {$bx <= $x2 / $tile} {incr bx} {
    for {set by [expr {$y1 / $tile}]} {$by <= $y2 / $tile} {incr by} {
      dict lappend window_bins $bx,$by $window
    }
  }
}
proc spare_in_window {x1 y1 x2 y2} {
  global window_bins tile
  for {set bx [expr {$x1 / $tile}]} {$bx <= $x2 / $tile} {incr bx} {
    for {set by [expr {$y1 / $tile}]} {$by <= $y2 / $tile} {incr by} {
      if {![dict exists $window_bins $bx,$by]} {
        continue
      }
      foreach window [dict get $window_bins $bx,$by] {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set wire_count [dict create]
set closed [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes_seen 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set is_guarded [dict exists $guarded [$net getName]]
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
      if {![spare_in_window $x1 $y1 $x2 $y2]} {
        continue
      }
      incr shapes_seen
      set first_row [expr {$core_y0 + (($y1 - $core_y0) / $row_height_dbu) * $row_height_dbu}]
      for {set y $first_row} {$y < $y2} {incr y $row_height_dbu} {
        for {set s [expr {($x1 - $core_x0) / $site}]} {$core_x0 + $s * $site < $x2} {incr s} {
          if {$is_guarded} {
            dict set closed $y,$s 1
          } else {
            dict incr wire_count $y,$s
          }
        }
      }
    }
  }
}
puts "spare: $shapes_seen Metal1 and Metal2 shapes near the tile centres, [dict size $closed] closed sites"

# Cost of a cell of a number of sites at x in row y, or -1 where a guarded wire
# lies over it.
proc spare_wire_cost {y x sites} {
  global wire_count closed site core_x0
  set first [expr {($x - $core_x0) / $site}]
  set count 0
  for {set s $first} {$s < $first + $sites} {incr s} {
    if {[dict exists $closed $y,$s]} {
      return -1
    }
    if {[dict exists $wire_count $y,$s]} {
      incr count [dict get $wire_count $y,$s]
    }
  }
  return $count
}

# PLACEMENT
# Cells go one by one, widest first, each to the free site with the lowest score
# in its tile within reach of the centre. A tile whose free sites cannot take the
# whole cluster gets none, and the round reports it.
set order {}
set index 0
foreach {kind master tie} $spare_cluster {
  set width [[[ord::get_db] findMaster $master] getWidth]
  lappend order [list $index $kind $master $tie $width]
  incr index
}
set order [lsort -integer -decreasing -index 4 $order]

set spare_plan {}
set spare_skipped {}
foreach tile_entry $tiles window $windows {
  lassign $tile_entry name tx1 ty1 tx2 ty2
  lassign $window wx1 wy1 wx2 wy2
  set cx [expr {($tx1 + $tx2) / 2.0}]
  set cy [expr {($ty1 + $ty2) / 2.0}]
  set free [dict create]
  foreach y [dict keys $rows] {
    if {$y >= $wy1 && $y + $row_height_dbu <= $wy2} {
      dict set free $y [spare_free $y $wx1 $wx2]
    }
  }
  set placed {}
  set taken {}
  foreach cell $order {
    lassign $cell index kind master tie width
    set sites [expr {$width / $site}]
    set best ""
    set row_order {}
    dict for {y intervals} $free {
      lappend row_order [list [expr {abs($y + $row_height_dbu / 2.0 - $cy) / $dbu}] $y]
    }
    foreach entry [lsort -real -index 0 $row_order] {
      lassign $entry row_distance y
      if {$best ne "" && $row_distance >= [lindex $best 0]} {
        break
      }
      foreach interval [dict get $free $y] {
        lassign $interval lo hi
        for {set x $lo} {$x + $width <= $hi} {incr x $site} {
          set dx [expr {$x + $width / 2.0 - $cx}]
          set distance [expr {hypot($dx, $y + $row_height_dbu / 2.0 - $cy) / $dbu}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            if {$dx > 0} {
              break
            }
            continue
          }
          set wires [spare_wire_cost $y $x $sites]
          if {$wires < 0} {
            continue
          }
          set score [expr {$distance + $spare_wire_cost * $wires}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $y $x $wires $distance]
          }
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best score y x wires distance
    lappend placed [list $index $kind $master $tie $x $y $wires $distance]
    set next {}
    foreach interval [dict get $free $y] {
      lassign $interval lo hi
      if {$x + $width <= $lo || $x >= $hi} {
        lappend next $interval
        continue
      }
      if {$x > $lo} {
        lappend next [list $lo $x]
      }
      if {$x + $width < $hi} {
        lappend next [list [expr {$x + $width}] $hi]
      }
    }
    dict set free $y $next
  }
  if {[llength $placed] < [llength $order]} {
    lappend spare_skipped [list $name [llength $placed]]
    continue
  }
  lappend spare_plan [list $name [lsort -integer -index 0 $placed]]
}
puts "spare: [llength $spare_plan] clusters, [llength $spare_skipped] tiles without room ($spare_skipped)"

# CELLS AND TIES
proc spare_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "spare: $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

set spare_table {}
foreach cluster $spare_plan {
  lassign $cluster name cells
  set low [spare_net spare_${name}_low]
  set high [spare_net spare_${name}_high]
  set counts [dict create]
  foreach cell $cells {
    lassign $cell index kind master tie x y wires distance
    set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set inst_name spare_${name}_${kind}_$n
    if {[$block findInst $inst_name] ne "NULL"} {
      error "spare: $inst_name exists already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo"} {
        $iterm connect $low
      } elseif {$kind eq "tiehi"} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$tie eq "high" ? $high : $low}]
      }
    }
    lappend spare_table [list $inst_name $master [format %.2f [expr {$x / double($dbu)}]] \
      [format %.2f [expr {$y / double($dbu)}]] $wires [format %.1f $distance]]
  }
}

# The supply pins are connected ahead of dont_touch, since global_connect skips
# a dont_touch instance.
global_connect
foreach cluster $spare_plan {
  foreach kind {low high} {
    [$block findNet spare_[lindex $cluster 0]_$kind] setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spare: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    $inst setDoNotTouch 1
  }
}

# LEGALIZE
# Every start cell is locked, so the legalizer can only confirm the spares' sites.
set spare_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spare_locked $inst
  }
}
set spare_sites [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_sites [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $spare_locked {
  $inst setPlacementStatus PLACED
}
set spare_moved 0
dict for {name location} $spare_sites {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr spare_moved
  }
}
puts "spare: [dict size $spare_sites] spare cells, $spare_moved moved by the legalizer"

# STALE GUIDES
# As in the late word round, a net over the new cells whose guides miss one of
# its pins is routed globally again, since the detailed router stops on it.
proc spare_guides_cover_pins {net} {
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

set added [dict keys $spare_sites]
set moved {}
set resized {}
set spare_bins [held_cell_bins]
set spare_over 0
set spare_stale 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[held_over_cells $net $spare_bins]} {
    incr spare_over
    if {![spare_guides_cover_pins $net]} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      incr spare_stale
    }
  }
}
puts "spare: $spare_over nets over the spares, $spare_stale of them with guides that miss a pin routed globally again"
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_route -start_incremental -allow_congestion

# REPORT
set fh [open $eco_prefix.spare.txt w]
puts $fh "tiles under a third of standard-cell area [llength $spare_small]: $spare_small"
puts $fh "tiles [llength $tiles], clusters [llength $spare_plan], tiles without room [llength $spare_skipped]: $spare_skipped"
puts $fh "guarded nets [dict size $guarded], nets over the spares $spare_over, with stale guides $spare_stale"
puts $fh "cell master x y wires_over distance"
foreach row $spare_table {
  puts $fh [join $row " "]
}
close $fh
