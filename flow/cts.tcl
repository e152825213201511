source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/placed.odb
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own. The SRAM clock pins are taken
# off the clock net here and hung on the register tree below, so that each SRAM is
# clocked with the read registers under it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set sram_clocks [$inst getName] [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"

# CLOCK TREES
# Leaf clusters keep to the kit's fanout limit of 8.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -obstruction_aware \
  -balance_levels \
  -repair_clock_nets

# ROOT BUFFERS
# The core tree's first buffers are moved next to the clock pin, so that the
# pin's outside driver sees a short net and a strong buffer drives the trunk. The
# fabric tree is left as built, because its flops lie far from its pin.
foreach port_name {clk_core} {
  set port [$block findBTerm $port_name]
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 20 * $dbu)}]
  foreach iterm [[$port getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts "clock root [$root getName] moved next to $port_name"
  }
}

# Each SRAM gets a buffer of its own, fed from the input of the leaf buffer that
# clocks most of its wrapper's read registers, so the SRAM is clocked with those
# registers. A feed level of 2 takes the input of the buffer above that leaf, which
# clocks the SRAM one buffer earlier for its read access and its input hold. The buffer stands at the SRAM clock pin, because beside the leaf its
# long output net gave one pin 174 ps of slew at the typical corner.
proc wrapper_leaf_buffer {wrapper} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $wrapper/* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr counts [[$iterm getInst] getName]
      }
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq "" || ![string match clkbuf_* $best]} {
    error "cts: no clock buffer drives the registers of $wrapper"
  }
  return [[ord::get_db_block] findInst $best]
}
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name entry} $sram_clocks {
  lassign $entry pin net_name
  set wrapper [file dirname $name]
  set leaf [wrapper_leaf_buffer $wrapper]
  set feed [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_feed_level} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      error "cts: no clock buffer $level levels above [$leaf getName]"
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set clock_net [odb::dbNet_create $block ${wrapper}_sram_clk]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer_master ${wrapper}_sram_clkbuf]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $clock_net
  $pin connect $clock_net
  set sram [$block findInst $name]
  set pin_box [$pin getBBox]
  set sram_box [$sram getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
    set y [expr {[$sram_box yMin] - round(($macro_halo + $row_height) * $dbu)}]
  } else {
    set y [expr {[$sram_box yMax] + round($macro_halo * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name: clock from [$feed getName], buffer at its clock pin"
}
global_connect
detailed_placement

# CLOCK FANOUT
# The tree builder left root buffers with up to 32 loads. Each clock net over the
# kit's fanout limit is split by bisection of its loads' area, with a buffer of the
# driver's type at the centre of each part.
proc clock_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_load_groups [lrange $sorted $half end] $limit]]
}

set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_max_fanout} {
    continue
  }
  set master [$driver getMaster]
  set part 0
  foreach group [clock_load_groups $loads $clock_max_fanout] {
    set name [$driver getName]_split_$part
    set buffer [odb::dbInst_create $block $master $name]
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part_net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $part_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr part
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $part buffers"
  incr split_nets
}
puts "clock nets split: $split_nets"
global_connect
detailed_placement

# CLOCK GATE DELAY
# The tree builder hangs the clock gates on a tree of their own, so the gated
# window and candidate flops arrive well before the ungated ones. Each gate gets
# a chain of buffers ahead of its clock pin that makes up the difference in mean
# arrival at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc rise_arrival {pin_name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Clock pins of the flops and SRAMs below a net, through buffers, stopping at gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master ne "sg13g2_slgcp_1"} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at [lindex $pins 0] and the rest"
  }
  return [expr {$total / $count}]
}

set ungated_mean [mean_arrival [clock_sinks [[$block findBTerm clk_core] getNet]]]
set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate [$inst getName]
  set gated_mean [mean_arrival [clock_sinks [[$inst findITerm GCLK] getNet]]]
  set stages [expr {round(($ungated_mean - $gated_mean) / $gate_delay_step)}]
  set clock_pin [$inst findITerm CLK]
  set feed [$clock_pin getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master ${gate}_clkdly_$stage]
    set net [odb::dbNet_create $block ${gate}_clkdly_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  if {$stages > 0} {
    $clock_pin disconnect
    $clock_pin connect $feed
  }
  puts [format "clock gate %s: flops %.3f ns against %.3f ns ungated, %d delay buffers" $gate $gated_mean $ungated_mean $stages]
}
global_connect
detailed_placement

# PORT BUDGETS AND REPAIR
# The SDC is read again with the tree built, so that port budgets count from the
# mean register arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_last_gasp
if {$rebuffer_chain_length > 0} {
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  if {[remove_rebuffer_chains $rebuffer_chain_length sg13g2_buf_1]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -skip_buffering
  }
}
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

report_stage cts
report_clock_skew -digits 3 > $report_dir/cts.skew.txt
write_db $build_dir/cts.odb
