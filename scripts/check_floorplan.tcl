source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/occ/placed.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/occ/synth/occ.synth.v"}]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $design
# A bad-input case edits the database in memory before the checks.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
read_sdc [file join [file dirname [info script]] .. constraints occ.sdc]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set passed 0
set failed 0

# TARGETS
set utilization_target 46.0
set utilization_tolerance 2.0              ;# points, for repair buffers after sizing
set ratio_target 1.5
set ratio_tolerance 0.01
set fab_pitches {1.44 0.96}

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

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# UTILIZATION AND OUTLINE
# Spare cells are counted like any placed cell, their diodes too, because the
# sites they hold are no longer free. Repair diodes stay out as before.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set spare [expr {[spare_name [$inst getName]] ne ""}]
  if {([$master getType] eq "CORE_ANTENNACELL" && !$spare) || [$master getType] eq "CORE_SPACER" || \
      [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$spare} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set ratio [expr {$core_width / $core_height}]
puts [format "utilization %.2f%% (cells %.0f um2 with %.0f um2 of spares, macros %.0f um2, core %.2f x %.2f um), ratio %.4f" \
  $utilization $cell_area $spare_area $macro_area $core_width $core_height $ratio]
# Before the clock tree is built the layout must leave room for the tree and the
# hold repair, so it may not exceed the target, and the cells grown by the flow's
# allowance must reach it. Once the tree is built the layout must land within the
# tolerance of the target.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set problems {}
if {$tree_built} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $utilization_target]
  }
} else {
  set grown [expr {100.0 * ($cell_area * $growth_allowance + $macro_area) / ($core_width * $core_height)}]
  puts [format "no clock tree yet: utilization with the %.0f%% growth allowance %.2f%%" [expr {100 * ($growth_allowance - 1)}] $grown]
  if {$utilization > $utilization_target} {
    lappend problems [format "utilization %.2f%% before the clock tree leaves no room below %.1f%%" $utilization $utilization_target]
  }
  if {$grown < $utilization_target - $utilization_tolerance} {
    lappend problems [format "utilization with the growth allowance %.2f%% stays below %.1f%%" $grown [expr {$utilization_target - $utilization_tolerance}]]
  }
}
if {abs(100 * $target_utilization - $utilization_target) > 1e-6} {
  lappend problems "flow settings aim at utilization $target_utilization"
}
verdict "utilization" $problems

set problems {}
if {abs($ratio - $ratio_target) > $ratio_target * $ratio_tolerance} {
  lappend problems [format "core ratio %.4f is not %.2f within %.0f%%" $ratio $ratio_target [expr {100 * $ratio_tolerance}]]
}
if {$aspect_ratio != $ratio_target} {
  lappend problems "flow settings aim at ratio $aspect_ratio"
}
verdict "outline" $problems

# MACROS
# The previous field forms the north strip from the west corner, and the next and
# current fields stack on the west edge in pairs facing a shared channel.
set problems {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
set expected {
  u_fbuf_next_2 MX south
  u_fbuf_next_1 R0 {}
  u_fbuf_next_0 MX {}
  u_fbuf_cur_2 R0 {}
  u_fbuf_cur_1 MX {}
  u_fbuf_cur_0 R0 {}
}
# place_macro moves each SRAM by up to a track pitch to align its pins.
set edge_tolerance 1.0
set previous_top ""
foreach {name orientation edge} $expected {
  if {![dict exists $srams $name/u_sram]} {
    lappend problems "no SRAM $name/u_sram"
    continue
  }
  set inst [dict get $srams $name/u_sram]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$name is [$inst getOrient], expected $orientation"
  }
  if {abs([um [$box xMin]] - $core_x0) > $edge_tolerance} {
    lappend problems "$name is not on the west core edge"
  }
  if {$edge eq "south" && abs([um [$box yMin]] - $core_y0) > $edge_tolerance} {
    lappend problems "$name is not on the south core edge"
  }
  if {$previous_top ne "" && [um [$box yMin]] < $previous_top} {
    lappend problems "$name is not north of the SRAM before it in the stack"
  }
  set previous_top [um [$box yMax]]
}
set previous_east ""
foreach index {0 1 2} {
  set name u_fbuf_prev_$index
  if {![dict exists $srams $name/u_sram]} {
    lappend problems "no SRAM $name/u_sram"
    continue
  }
  set inst [dict get $srams $name/u_sram]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "$name is [$inst getOrient], expected R0 with pins facing south"
  }
  if {abs([um [$box yMax]] - $core_y1) > $edge_tolerance} {
    lappend problems "$name is not on the north core edge"
  }
  if {$index == 0 && abs([um [$box xMin]] - $core_x0) > $edge_tolerance} {
    lappend problems "$name is not in the north-west corner"
  }
  if {$previous_east ne "" && [um [$box xMin]] < $previous_east} {
    lappend problems "$name is not east of u_fbuf_prev_[expr {$index - 1}]"
  }
  set previous_east [um [$box xMax]]
}
if {[dict size $srams] != 9} {
  lappend problems "[dict size $srams] SRAMs, expected 9"
}
verdict "macro orientation and order" $problems

# KEEP-OUTS
# No standard cell lies within the halo of an SRAM.
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
dict for {name inst} $srams {
  set box [$inst getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$inst getName] lies in the halo of $name"
    }
  }
}
verdict "keep-outs" $problems

# PINS
# Chain 8 pins face the feedthrough registers at mid height, apart from the
# other scan pins, so their bits are ordered within chain 8 alone.
proc pin_place {block name} {
  global dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [$block getDieArea]
  set side ""
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box xMin] == [$die xMin]} { set side west }
  return [list $side $x $y $layer]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

set groups [list \
  west [concat [bus ingest_data 48] ingest_valid ingest_ready] \
  east [concat [bus res_data 48] res_valid req_strobe] \
  east {clk_core rst_core_n scan_en test_mode} \
  east [bus scan_in 8] \
  east [bus scan_out 8] \
  east {scan_in[8] scan_out[8]} \
  north [bus fab_in 136] \
  north {clk_fab rst_fab_n} \
  south [bus fab_out 136]]
set problems {}
set places {}
set counted 0
foreach {side names} $groups {
  set previous ""
  foreach name $names {
    set place [pin_place $block $name]
    incr counted
    if {$place eq ""} {
      lappend problems "$name is missing or has other than one pin"
      continue
    }
    dict set places $name $place
    lassign $place found x y layer
    if {$found ne $side} {
      lappend problems "$name is on the '$found' edge, expected $side"
    }
    if {$layer ni {Metal2 Metal3 Metal4}} {
      lappend problems "$name is on $layer"
    }
    # Bus bits ascend west to east on north and south, south to north on east and west.
    set coordinate [expr {$side in {north south} ? $x : $y}]
    if {[regexp {^(\w+)\[} $name -> bus_name]} {
      if {[dict exists $previous $bus_name] && $coordinate <= [dict get $previous $bus_name]} {
        lappend problems "$name breaks the ascending bit order"
      }
      dict set previous $bus_name $coordinate
    }
  }
}
if {$counted != [llength [$block getBTerms]] - 2} {
  lappend problems "[llength [$block getBTerms]] block terminals, expected [expr {$counted + 2}] with VDD and VSS"
}
if {[dict exists $places clk_core] && [dict exists $places res_valid]} {
  set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
  if {abs([lindex [dict get $places clk_core] 2] - $middle) > 0.1 * $core_height} {
    lappend problems "clk_core is not in the middle of the east edge"
  }
  if {[lindex [dict get $places res_valid] 2] > $middle} {
    lappend problems "the result pins are not in the south part of the east edge"
  }
}
verdict "pin sides and bit order" $problems

# FABRIC BAND
# fab_out lies directly below fab_in at one pitch, the band fits the east gap and
# the feedthrough registers sit at mid height inside it.
set problems {}
set strip_east 0.0
foreach index {0 1 2} {
  if {[dict exists $srams u_fbuf_prev_$index/u_sram]} {
    set strip_east [expr {max($strip_east, [um [[[dict get $srams u_fbuf_prev_$index/u_sram] getBBox] xMax]])}]
  }
}
set gap [expr {$core_x1 - $strip_east - $macro_halo}]
set band_west $core_x1
set band_east $core_x0
set pitches {}
for {set bit 0} {$bit < 136} {incr bit} {
  if {![dict exists $places fab_in\[$bit\]] || ![dict exists $places fab_out\[$bit\]]} {
    continue
  }
  set x_in [lindex [dict get $places fab_in\[$bit\]] 1]
  set x_out [lindex [dict get $places fab_out\[$bit\]] 1]
  if {abs($x_in - $x_out) > 0.001} {
    lappend problems "fab_out\[$bit\] is not directly below fab_in\[$bit\]"
  }
  if {$bit > 0 && [dict exists $places fab_in\[[expr {$bit - 1}]\]]} {
    lappend pitches [format %.2f [expr {$x_in - [lindex [dict get $places fab_in\[[expr {$bit - 1}]\]] 1]}]]
  }
  set band_west [expr {min($band_west, $x_in)}]
  set band_east [expr {max($band_east, $x_in)}]
}
foreach name {clk_fab rst_fab_n} {
  if {[dict exists $places $name]} {
    set band_west [expr {min($band_west, [lindex [dict get $places $name] 1])}]
  }
}
set band [expr {$band_east - $band_west}]
set pitch [lsort -unique $pitches]
puts [format "east gap %.2f um, fabric band %.2f um, fab_in pitch %s um" $gap $band $pitch]
if {[llength $pitch] != 1 || $pitch ni $fab_pitches} {
  lappend problems "fab_in pitch is $pitch, expected one of $fab_pitches"
} elseif {$pitch == 1.44 && $gap < $fab_min_gap} {
  lappend problems "east gap $gap um is below $fab_min_gap um but the pins keep the 1.44 um pitch"
}
if {$band_west < $strip_east + $macro_halo || $band_east > $core_x1} {
  lappend problems [format "the band (%.2f to %.2f um) leaves the east gap (%.2f to %.2f um)" $band_west $band_east \
    [expr {$strip_east + $macro_halo}] $core_x1]
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set fabric_flops 0
foreach inst [$block getInsts] {
  if {![string match u_fab/* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr fabric_flops
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  if {$x < $band_west - 10.0 || $x > $band_east + 10.0 || abs($y - $middle) > $fab_region_height} {
    lappend problems [format "[$inst getName] at (%.1f, %.1f) is outside the band's middle" $x $y]
  }
}
if {$fabric_flops != 136} {
  lappend problems "$fabric_flops feedthrough scan flops, expected 136"
}
verdict "fabric band" $problems

# SOUTH-EAST
# The decision unit lies in the south-east quarter of the core, and at least 15%
# of that quarter stays free for the later ECO.
set problems {}
set east [expr {($core_x0 + $core_x1) / 2}]
set south [expr {($core_y0 + $core_y1) / 2}]
set used 0.0
set decide_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([um [$box xMin]], $east)}]
  set y1 [expr {min([um [$box yMax]], $south)}]
  if {$x0 < [um [$box xMax]] && [um [$box yMin]] < $y1} {
    set used [expr {$used + ([um [$box xMax]] - $x0) * ($y1 - [um [$box yMin]])}]
  }
  if {[string match u_decide/* [$inst getName]]} {
    incr decide_cells
    if {[um [$box xMin]] < $east || [um [$box yMax]] > $south} {
      lappend problems "[$inst getName] is outside the south-east quarter"
    }
  }
}
set free [expr {100.0 * (1 - $used / (($core_x1 - $east) * ($south - $core_y0)))}]
puts [format "south-east quarter: %.1f%% free, %d decision cells" $free $decide_cells]
if {$free < 15.0} {
  lappend problems [format "only %.1f%% of the south-east quarter is free" $free]
}
if {$decide_cells == 0} {
  lappend problems "no u_decide cells"
}
verdict "south-east region" $problems

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q to its scan_out port.
# A free spare flop is on no chain. A used one is a functional flop and must be
# on a chain of its own clock.
set problems {}
set scan_flops {}
set free_spare_flops 0
set used_spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm GATE] eq "NULL"} {
    if {[spare_is_free $inst]} {
      incr free_spare_flops
      continue
    }
    dict set scan_flops [$inst getName] -1
    if {[spare_name [$inst getName]] ne ""} {
      dict set used_spare_flops [$inst getName] 1
    }
  }
}
set sync_paths {}
set netlist_file [open $netlist]
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^module\s+\\?(occ_sync|occ_rstsync)\$occ\.(\S+)} $line -> module path]} {
    lappend sync_paths [string map {\\ ""} $path]
  }
}
close $netlist_file
set core_registers {}
foreach register [all_registers -clock clk_core -edge_triggered] {
  dict set core_registers [[sta::sta_to_db_inst $register] getName] 1
}
set fabric_registers {}
foreach register [all_registers -clock clk_fab -edge_triggered] {
  dict set fabric_registers [[sta::sta_to_db_inst $register] getName] 1
}

# Buffers and inverters that the resizer put on a chain are passed through.
proc chain_step {net out_bterm} {
  set flops {}
  set reached 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$out_bterm in [$net getBTerms]} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $reached]
}

set lengths {}
set stitched {}
set fabric_on_chain 0
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_bterm [$block findBTerm scan_out\[$chain\]]
  set members {}
  set reached 0
  while {$net ne "NULL" && [llength $members] <= [dict size $scan_flops]} {
    lassign [chain_step $net $out_bterm] next reached
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after [llength $members] flops"
      break
    }
    set inst [lindex $next 0]
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    set reached 0
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_out\[$chain\] ([llength $members] flops)"
  }
  lappend lengths [llength $members]
  set spares_on_chain 0
  foreach inst $members {
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      continue
    }
    if {[dict get $scan_flops $name] >= 0} {
      lappend problems "$name is in chains [dict get $scan_flops $name] and $chain"
    }
    dict set scan_flops $name $chain
    set fabric [string match u_fab/* $name]
    set spare [dict exists $used_spare_flops $name]
    incr spares_on_chain $spare
    if {$chain == $scan_chains} {
      incr fabric_on_chain $fabric
      if {!$fabric && !($spare && [dict exists $fabric_registers $name])} {
        lappend problems "chain $chain holds $name, which is not a feedthrough register or a used spare on clk_fab"
      }
    }
    if {$chain < $scan_chains && ($fabric || ![dict exists $core_registers $name])} {
      lappend problems "chain $chain holds $name, which is not on clk_core"
    }
  }
  lappend stitched [expr {[llength $members] - $spares_on_chain}]
  if {[llength $members]} {
    set last [lindex $members end]
    set parent [string map {/ . \\ ""} [file dirname [$last getName]]]
    set data_net [[$last findITerm D] getNet]
    set from_stage 0
    if {$data_net ne "NULL"} {
      foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL" && \
            [file dirname [[$iterm getInst] getName]] eq [file dirname [$last getName]]} {
          set from_stage 1
        }
      }
    }
    if {$parent in $sync_paths && !$from_stage} {
      lappend problems "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
}
dict for {name chain} $scan_flops {
  if {$chain < 0 && ![string match u_rstsync_fab* $name]} {
    lappend problems "$name is in no chain"
  }
}
# The stitching balances the chains and only the flow can redo it. A metal-only
# change can add a used spare flop to a chain but cannot rebalance the others,
# so chains 0 to 7 must lie within one flop of each other without their used
# spare flops, which are reported on top.
set core_lengths [lrange $stitched 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend problems "chains 0 to 7 differ in length without their used spare flops: $core_lengths"
}
if {$fabric_on_chain != 136} {
  lappend problems "chain 8 holds $fabric_on_chain feedthrough flops, expected 136"
}
puts "chain lengths: $lengths"
set spare_counts {}
foreach length $lengths stitched_length $stitched {
  lappend spare_counts [expr {$length - $stitched_length}]
}
puts "used spare flops on the chains: $spare_counts, free spare flops: $free_spare_flops"
verdict "scan chains" $problems

# ROUTING LAYERS
# Signals use Metal1 to Metal5, the grid Metal1, Metal5 and TopMetal1, and
# nothing is drawn on TopMetal2.
set problems {}
set top_signal [$block getMaxRoutingLayer]
set bottom_signal [$block getMinRoutingLayer]
set tech [ord::get_db_tech]
if {$top_signal <= 0 || [[$tech findRoutingLayer $top_signal] getName] ne "Metal5"} {
  lappend problems "the top signal routing layer is not Metal5"
}
if {$bottom_signal <= 0 || [[$tech findRoutingLayer $bottom_signal] getName] ni {Metal1 Metal2}} {
  lappend problems "the bottom signal routing layer is not Metal1 or Metal2"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} {
      lappend problems "$name has no $layer shapes"
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {Metal1 Metal5 TopMetal1}} {
      lappend problems "$name has shapes on $layer"
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend problems "$name has no block pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend problems "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" $problems

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
