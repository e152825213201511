source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]

# INPUTS
# The round serves any routed database, so the databases and the constraints are
# named by the environment: ECO_INPUT_DB, ECO_OUTPUT_DB, ECO_SDC, and optionally
# ECO_EDITS (a Tcl file sourced in place of the default repair), ECO_MARKERS
# (a router report whose signal nets are routed again), ECO_ROUTE_ITERATIONS,
# ECO_ANTENNA_ROUNDS and ECO_SPEF_FIRST.
set eco_script [file normalize [info script]]
set input_db $::env(ECO_INPUT_DB)
set output_db $::env(ECO_OUTPUT_DB)
set sdc_file $::env(ECO_SDC)
set edits_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
set marker_file [expr {[info exists ::env(ECO_MARKERS)] ? $::env(ECO_MARKERS) : ""}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $route_iterations}]
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_prefix $report_dir/[file rootname [file tail $output_db]]

# EXTRACTION SESSION
# Extraction rewrites every wire of the block and drops the router's patches, so
# a database is extracted in a session of its own and only its SPEF comes back.
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
  read_db $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

proc extract_spef {db spef} {
  global eco_script threads
  exec env ECO_INPUT_DB=$db ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -threads $threads -exit $eco_script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction of $db wrote no $spef"
  }
  read_corner_spef $spef
}

# SNAPSHOTS
# Each cell by master, place and orientation, each net by its pins, and each
# routed net by the path, points and vias of its wire. Patch rectangles are
# counted, not compared, since the decoder gives no coordinates for them.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc wire_shapes {} {
  set decoder [odb::dbWireDecoder]
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          append text " [[$decoder getLayer] getName]"
        } $odb::dbWireDecoder_POINT {
          append text " [$decoder getPoint]"
        } $odb::dbWireDecoder_POINT_EXT {
          append text " [$decoder getPoint_ext]"
        } $odb::dbWireDecoder_VIA {
          append text " [[$decoder getVia] getName]"
        } $odb::dbWireDecoder_TECH_VIA {
          append text " [[$decoder getTechVia] getName]"
        } $odb::dbWireDecoder_RECT {
          append text " rect"
        }
    }
    dict set state [$net getName] $text
  }
  return $state
}

# Each routed net's wire as boxes, a segment by its layer and a via by its name,
# to locate where a wire changed.
proc wire_boxes {} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set state [$net getName] $boxes
  }
  return $state
}

# Worst slack, total negative slack and failing endpoints of setup and hold at
# each corner, with the slew and capacitance violations. The fanout count is left
# out, since sta::max_fanout_violation_count crashed (signal 11 in CheckFanouts).
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set tns 0.0
      set failing [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      dict set figures $check $corner [list $worst $tns [llength $failing]]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc count_markers {report} {
  if {![file exists $report]} {
    error "eco: router report $report is missing"
  }
  set fh [open $report]
  set count [regexp -all -line {^violation type:} [read $fh]]
  close $fh
  return $count
}

# READ
# With ECO_SPEF_FIRST=1 the SPEF is read ahead of the SDC, as in sign-off, so that
# at_mean_arrival picks the port budgets' reference register on the loaded wires.
# The default keeps the SDC first, because the other order moves the port slacks
# by up to 47 ps and the repairs with them: the revision's req_strobe falls from
# +0.118 to +0.073 ns, under the setup margin.
set start_time [clock seconds]
set spef_first [expr {[info exists ::env(ECO_SPEF_FIRST)] && $::env(ECO_SPEF_FIRST)}]
read_db $input_db
if {$spef_first} {
  extract_spef $input_db $eco_prefix.before.spef
}
read_constraints $sdc_file
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS BEFORE
if {!$spef_first} {
  extract_spef $input_db $eco_prefix.before.spef
}
set figures_before [timing_figures]
set wires_before [wire_shapes]
set boxes_before [wire_boxes]
puts "ECO read and extracted in [expr {[clock seconds] - $start_time}] s"

# OPEN THE ROUND
remove_fillers
set cells_before [cell_state]
set instance_classes [dict create]
foreach inst [$block getInsts] {
  dict incr instance_classes [[$inst getMaster] getType]
}
set pins_before [net_pins]
global_route -start_incremental -allow_congestion

# Untouched nets keep the extracted parasitics, and changed nets are estimated
# from their Steiner trees. The global-route source stopped repair_design on a net
# whose guides miss one of its pins (RSZ-0074).
est::set_parasitics_src placement

# EDITS
# The placement repair left long nets on weak drivers that only the routed wire
# shows, so the default edits are the usual repairs on the extracted parasitics.
# The SPEF carries the corners' capacitance as sign-off takes it, and setup keeps
# a margin for the rerouted nets' estimate: in the closure pass, a margin of 0.05 ns
# on unscaled estimates predicted +0.065 ns where the routed paths read -0.763.
set eco_setup_margin 0.10
set eco_hold_margin 0.03

# Nets that break the fanout limit of 8 only through their antenna diodes are
# left alone, since sign-off does not count diodes: repair_design put a buffer on
# each of 174 such nets of the first routed pass.
proc diode_fanout_nets {} {
  global antenna_cell
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
          incr diodes
        } else {
          incr loads
        }
      }
    }
    if {$diodes && $loads <= 8 && $loads + $diodes > 8} {
      lappend nets $net
    }
  }
  return $nets
}

# Slew and capacitance violators on the routed wires, as pin names. repair_design
# estimates each net it visits from its Steiner tree, which misses the detours
# around the SRAMs (up to 6 times the estimate), so it passes such nets as clean.
proc electrical_violators {} {
  set pins [dict create]
  foreach check {-max_slew -max_capacitance} {
    uplevel #0 [list tee -variable ::eco_check_text -quiet [list report_check_types $check -violators -digits 4]]
    foreach line [split $::eco_check_text \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        dict set pins $pin $check
      } elseif {[regexp {VIOLATED} $line]} {
        error "eco: unparsed line of report_check_types: $line"
      }
    }
  }
  if {[dict size $pins] == 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    error "eco: the violation counts are not zero, but no violator was read"
  }
  # The listing leaves out limits set on a Liberty bus, such as the SRAM's A_DOUT,
  # so the nets of macro pins are checked one by one (macro_pins.tcl).
  set macro_pins [macro_pin_violators]
  puts "ECO macro pins over a limit: [dict size $macro_pins] ([dict keys $macro_pins])"
  return [dict merge $pins $macro_pins]
}

# Each violating net gets a stronger driver of the same function, or, where the
# driver is an SRAM or has no stronger variant, a buffer beside the driver. A
# slew violation at an SRAM input gets a buffer beside that input alone.
# insert_buffer crashed (signal 11) when it named the new cell itself.
proc eco_name {prefix kind index} {
  set block [ord::get_db_block]
  set name ${prefix}_${kind}_$index
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    append name _
  }
  return $name
}

proc fix_electrical_violators {} {
  global dont_use_cells eco_prefix
  set prefix eco_[file tail $eco_prefix]_electrical
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set upsized 0
  set buffered 0
  set done [dict create]
  dict for {pin_name check} [electrical_violators] {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set load_inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load_inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] -> x y
      incr buffered
      insert_buffer -net [get_nets [$net getName]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [eco_name $prefix buffer $buffered] -net_name [eco_name $prefix net $buffered]
      continue
    }
    set stronger ""
    if {![$master isBlock] && [regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
      foreach target [list [expr {$size * 4}] [expr {$size * 2}]] {
        set candidate $family$target
        if {$target <= 8 && $candidate ni $dont_use_cells && [[ord::get_db] findMaster $candidate] ne "NULL"} {
          set stronger $candidate
          break
        }
      }
    }
    if {$stronger ne ""} {
      $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
      incr upsized
    } else {
      lassign [$driver getAvgXY] -> x y
      incr buffered
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [eco_name $prefix buffer $buffered] -net_name [eco_name $prefix net $buffered]
    }
  }
  puts "ECO electrical fixes on the routed wires: $upsized drivers upsized, $buffered buffers"
}

proc eco_repair {} {
  global eco_setup_margin eco_hold_margin
  fix_electrical_violators
  set held [diode_fanout_nets]
  puts "ECO repair_design leaves [llength $held] nets over the fanout limit through diodes alone"
  foreach net $held {
    $net setDoNotTouch 1
  }
  # Slew and capacitance keep a tenth in reserve for the rerouted nets.
  repair_design -slew_margin 10 -cap_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  # A pin swap leaves the routed wires as they are but re-estimates their nets from
  # Steiner trees, which read shorter than the routed wires, so it is left out.
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
}

# The round's detailed routes go through eco_detailed_route, which an edits file
# may replace, for example with a route that holds the wires of the kept nets.
# changed_nets names the nets that the round hands to the router.
proc eco_detailed_route {report iterations} {
  global route_seed
  detailed_route \
    -or_seed $route_seed \
    -output_drc $report \
    -droute_end_iter $iterations \
    -verbose 1
}

if {$edits_file ne ""} {
  source $edits_file
} else {
  eco_repair
}

# ANTENNA DIODES
# Diodes for the nets over the limit on the routed wires go in with the edits, so
# that their nets are routed again in the round's one route. In the routing stage,
# a round of repair_antennas and detailed_route in one session sent the router
# back over the whole block (18,035 markers in its first pass).
repair_antennas $antenna_cell -ratio_margin 10 -diode_only -allow_congestion

# LEGALIZE
# Only new, resized and moved cells may move: every other cell is locked for the
# legalizer and placed again after it. A new cell joins the fence of the cells it
# connects, so that the legalizer keeps it beside them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![dict exists $cells_before $name] && [$inst getGroup] eq "NULL"} {
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL" && [lsearch -exact $groups [$group getName]] < 0} {
          lappend groups [$group getName]
        }
      }
    }
    if {[llength $groups] == 1} {
      [$block findGroup [lindex $groups 0]] addInst $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set added {}
set resized {}
set moved {}
set removed {}
set cells_after [cell_state]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# CHANGED NETS
# A net whose pins changed, whose cells moved or were resized, or which the
# router's markers name loses its wire. All other nets keep their wires and their
# guides, and the router in its first passes routes only the nets without wires.
set pins_after [net_pins]
set changed_nets [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name]} {
    dict set changed_nets $name new
  } elseif {[dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name pins
  }
}
if {$marker_file ne ""} {
  if {![file exists $marker_file]} {
    error "eco: router report $marker_file is missing"
  }
  set fh [open $marker_file]
  foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $fh]] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: net $name of $marker_file is not in the database"
      }
      # A clock net keeps its wire: its partner in the marker is routed again.
      if {[$net getSigType] ne "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] marker
      }
    }
  }
  close $fh
}
set removed_nets 0
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    incr removed_nets
  }
}
dict for {name reason} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"
puts "ECO nets: [dict size $changed_nets] to route, $removed_nets removed"

# ROUTE
# Congested gcells are left to the detailed router: the default 50 rounds of the
# global router's congestion loop took 12 minutes on the full design.
global_route -end_incremental -allow_congestion -congestion_iterations 3
dict for {name reason} $changed_nets {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    error "eco: net $name has no guides after the incremental global route"
  }
}
# A round that changed no cell and no net has nothing to route: the router's first
# passes would still take about ten minutes over the whole block.
if {[dict size $changed_nets] || [llength $added] || [llength $removed]} {
  eco_detailed_route $eco_prefix.route_drc.rpt $eco_route_iterations
} else {
  puts "ECO round changed nothing: no detailed route"
  close [open $eco_prefix.route_drc.rpt w]
}
set route_markers [count_markers $eco_prefix.route_drc.rpt]

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so diodes and a reroute
# follow until the check is clean, for a few rounds at most. Congested gcells
# must not send other nets back to the router, hence -allow_congestion.
set eco_antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
set antenna_round 0
set antenna_before [check_antennas -report_file $eco_prefix.antenna_0.rpt]
set antenna_nets $antenna_before
while {$antenna_nets && $antenna_round < $eco_antenna_rounds} {
  incr antenna_round
  repair_antennas $antenna_cell -ratio_margin 10 -diode_only -allow_congestion
  eco_detailed_route $eco_prefix.route_drc.rpt $antenna_route_iterations
  set route_markers [count_markers $eco_prefix.route_drc.rpt]
  set antenna_nets [check_antennas -report_file $eco_prefix.antenna_$antenna_round.rpt]
}

# FILL AND WRITE
filler_placement $fill_cells
global_connect
check_placement -verbose
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts "ECO net [$net getName] has no wire"
    incr open_nets
  }
}
write_db $output_db

# KEPT WIRES
# Every net that the round did not hand to the router should keep its wire exactly.
# Diodes of the antenna rounds change their nets' pins, so those count as routed.
set pins_final [net_pins]
set wires_after [wire_shapes]
set kept 0
set kept_changed {}
dict for {name shapes} $wires_before {
  if {[dict exists $changed_nets $name] || ![dict exists $pins_final $name]} {
    continue
  }
  if {[dict get $pins_final $name] ne [dict get $pins_before $name]} {
    dict set changed_nets $name antenna
    continue
  }
  incr kept
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
    lappend kept_changed $name
  }
}

# CAUSES OF CHANGED WIRES
# The router's repair passes also rewrite nets that it was not given, around
# markers that are gone by the end. Each such net is put down to the first of
# these found near the boxes of its wire that changed: none changed (the wire was
# only written again), a marker of the router's reports, a new, moved, resized or
# removed cell, a guide of a given net, or the wire of a given net. This section
# only reports.
set cause_distance 10.0                   ;# um
set dbu [$block getDefUnits]
set cause_reach [expr {round($cause_distance * $dbu)}]
set cause_bin [expr {10 * $dbu}]

# Labelled boxes {label x1 y1 x2 y2} in bins, each box in every bin within reach.
proc cause_index {items reach} {
  global cause_bin
  set index [dict create]
  foreach item $items {
    lassign $item label x1 y1 x2 y2
    for {set bx [expr {($x1 - $reach) / $cause_bin}]} {$bx <= ($x2 + $reach) / $cause_bin} {incr bx} {
      for {set by [expr {($y1 - $reach) / $cause_bin}]} {$by <= ($y2 + $reach) / $cause_bin} {incr by} {
        dict lappend index $bx,$by $item
      }
    }
  }
  return $index
}

# The label and distance of the nearest indexed box within reach of a box, or an
# empty list.
proc cause_nearest {index box reach} {
  global cause_bin
  lassign $box x1 y1 x2 y2
  set best {}
  for {set bx [expr {$x1 / $cause_bin}]} {$bx <= $x2 / $cause_bin} {incr bx} {
    for {set by [expr {$y1 / $cause_bin}]} {$by <= $y2 / $cause_bin} {incr by} {
      if {![dict exists $index $bx,$by]} {
        continue
      }
      foreach item [dict get $index $bx,$by] {
        lassign $item label ix1 iy1 ix2 iy2
        set distance [expr {hypot(max(0, $ix1 - $x2, $x1 - $ix2), max(0, $iy1 - $y2, $y1 - $iy2))}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $label $distance]
        }
      }
    }
  }
  return $best
}

# Cause, label and distance in um for each named net, from its wire's boxes before
# and after and the indexes of markers, cells, guides and given wires.
proc kept_wire_causes {names boxes_before boxes_after indexes} {
  global cause_reach dbu
  set causes [dict create]
  foreach name $names {
    set before [dict create]
    foreach box [expr {[dict exists $boxes_before $name] ? [dict get $boxes_before $name] : {}}] {
      dict set before $box 1
    }
    set after [dict create]
    foreach box [expr {[dict exists $boxes_after $name] ? [dict get $boxes_after $name] : {}}] {
      dict set after $box 1
    }
    set changed {}
    dict for {box -} $before {
      if {![dict exists $after $box]} {
        lappend changed [lrange $box 1 4]
      }
    }
    dict for {box -} $after {
      if {![dict exists $before $box]} {
        lappend changed [lrange $box 1 4]
      }
    }
    set cause {same_boxes - -}
    if {[llength $changed]} {
      set cause {unknown - -}
      foreach {kind index} $indexes {
        set best {}
        foreach box $changed {
          set found [cause_nearest $index $box [expr {$kind eq "given_guide" ? 0 : $cause_reach}]]
          if {$found ne "" && ($best eq "" || [lindex $found 1] < [lindex $best 1])} {
            set best $found
          }
        }
        if {$best ne ""} {
          set cause [list $kind [lindex $best 0] [format %.2f [expr {[lindex $best 1] / double($dbu)}]]]
          break
        }
      }
    }
    dict set causes $name $cause
  }
  return $causes
}

set boxes_after [wire_boxes]

# Markers of the report that the round was given and of its last route, in um.
set marker_items {}
foreach report [list $marker_file $eco_prefix.route_drc.rpt] {
  if {$report eq "" || ![file exists $report]} {
    continue
  }
  set fh [open $report]
  foreach {-> x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} [read $fh]] {
    lappend marker_items [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  close $fh
}

# Cells new since the round opened, fill excluded, and moved, resized and removed
# cells at their places before and after.
set cell_items {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![dict exists $cells_before $name] && [[$inst getMaster] getType] ne "CORE_SPACER")
      || $name in $moved || $name in $resized} {
    set box [$inst getBBox]
    lappend cell_items [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name [lsort -unique [concat $moved $resized $removed]] {
  lassign [dict get $cells_before $name] master x y
  set master [[ord::get_db] findMaster $master]
  lappend cell_items [list $name $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

# Guides and wires of the nets given to the router. A guide is shrunk by one unit,
# so that a wire that only abuts its gcell does not share it.
set guide_items {}
set given_items {}
dict for {name reason} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guide_items [list $name [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] \
      [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]
  }
  if {[dict exists $boxes_after $name]} {
    foreach box [dict get $boxes_after $name] {
      lappend given_items [list $name {*}[lrange $box 1 4]]
    }
  }
}

set kept_causes [kept_wire_causes $kept_changed $boxes_before $boxes_after [list \
  marker [cause_index $marker_items $cause_reach] \
  near_cell [cause_index $cell_items $cause_reach] \
  given_guide [cause_index $guide_items 0] \
  near_given [cause_index $given_items $cause_reach]]]
set cause_counts [dict create same_boxes 0 marker 0 near_cell 0 given_guide 0 near_given 0 unknown 0]
dict for {name cause} $kept_causes {
  dict incr cause_counts [lindex $cause 0]
}
set given_counts [dict create]
set given_same [dict create]
dict for {name reason} $changed_nets {
  dict incr given_counts $reason
  if {[dict exists $wires_before $name] && [dict exists $wires_after $name]
      && [dict get $wires_before $name] eq [dict get $wires_after $name]} {
    dict set given_same $name 1
  }
}

# PARASITICS AFTER
extract_spef $output_db $eco_prefix.after.spef
set figures_after [timing_figures]

# REPORT
set lines {}
lappend lines "ECO round: $input_db to $output_db"
lappend lines "constraints $sdc_file, edits [expr {$edits_file eq "" ? "repair_design, repair_timing -setup and -hold" : $edits_file}]"
lappend lines "instances before the round, fill excluded: [dict size $cells_before] ([join [lsort -stride 2 -index 0 $instance_classes] {, }])"
lappend lines "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
lappend lines "nets routed again [dict size $changed_nets], removed $removed_nets"
lappend lines "nets kept [expr {$kept - [llength $kept_changed]}] of $kept, kept nets whose wires changed [llength $kept_changed]"
lappend lines "nets given [dict size $changed_nets]: [join [lmap {reason count} [lsort -stride 2 -index 0 $given_counts] {string cat $reason " " $count}] {, }], wires unchanged [dict size $given_same]"
lappend lines "nets changed not given [llength $kept_changed]: [join [lmap {cause count} $cause_counts {string cat [string map {_ " "} $cause] " " $count}] {, }] (within $cause_distance um)"
lappend lines "router iterations $eco_route_iterations, markers $route_markers, antenna rounds $antenna_round of $eco_antenna_rounds, antenna nets $antenna_before before and $antenna_nets after"
lappend lines "nets without wire $open_nets"
lappend lines ""
lappend lines [format "%-12s %-6s %10s %10s %8s %10s %10s %8s" check corner wns_before tns_before ends wns_after tns_after ends]
foreach check {setup hold} {
  foreach corner {slow fast} {
    lassign [dict get $figures_before $check $corner] wns tns count
    lassign [dict get $figures_after $check $corner] wns_after tns_after count_after
    lappend lines [format "%-12s %-6s %10.3f %10.3f %8d %10.3f %10.3f %8d" $check $corner $wns $tns $count $wns_after $tns_after $count_after]
  }
}
foreach check {slew capacitance} {
  lappend lines [format "%-12s %-6s %10d %10s %8s %10d" $check all [dict get $figures_before $check] - - [dict get $figures_after $check]]
}
set fh [open $eco_prefix.txt w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]

set fh [open $eco_prefix.cells.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name $names {
    puts $fh "$kind $name"
  }
}
close $fh
set fh [open $eco_prefix.nets.txt w]
dict for {name reason} $changed_nets {
  puts $fh [expr {[dict exists $given_same $name] ? "$reason $name same_wire" : "$reason $name"}]
}
dict for {name cause} $kept_causes {
  lassign $cause kind label distance
  puts $fh "kept_changed $name $kind $label $distance"
}
close $fh
report_stage [file rootname [file tail $output_db]]

# CHECKS
# The round fails if it left a net open. Kept nets whose wires changed are listed
# in the nets report (kept_changed), where the check of the make fragment reads
# them: the router's repair passes also move wires of nets beside its markers.
if {$open_nets} {
  error "eco: $open_nets nets have no wire"
}
