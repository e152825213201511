# METAL-ONLY CHANGE
# A change written as gates by function (eco/change.py parses it into METAL_CHANGE)
# goes into free spare cells, each gate into the nearest free spare of its
# function within ECO_SPARE_REACH. No cell is added, moved or resized, and the
# held route routes the changed nets alone.

set metal_script [file normalize [info script]]
set metal_modes {func shift}
set metal_max_fanout 8                    ;# the SDC's limit and the clock tree's
set metal_diode_rounds 3

# Setup and hold {wns tns endpoints} and the worst max slew slack, by corner.
# report_check_types leaves out limits set on a Liberty bus (macro_pins.tcl), so
# the slew figure covers the cells' own limits.
proc metal_figures {} {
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
      if {$worst eq ""} {
        error "metal: no $check path at the $corner corner"
      }
      dict set figures $corner $check [list $worst $tns [llength $failing]]
    }
    uplevel #0 [list tee -variable ::metal_slew_text -quiet [list report_check_types -max_slew -scenes $corner -digits 4]]
    if {![regexp -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)} $::metal_slew_text -> slack]} {
      error "metal: no slew figure at the $corner corner in: $::metal_slew_text"
    }
    dict set figures $corner slew $slack
  }
  return $figures
}

# Figures of both modes, the round's SDC (func) being read last, with the worst
# setup and hold slack through some pins under pins.
proc metal_mode_figures {func_sdc shift_sdc {pins {}}} {
  set figures [dict create]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_constraints $shift_sdc
      set_propagated_clock [all_clocks]
    }
    dict set figures $mode [metal_figures]
    foreach name $pins {
      set pin [get_pins $name]
      dict set figures pins $name $mode [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  return $figures
}

proc metal_figure_lines {before after} {
  set lines [list [format "%-6s %-6s %-6s %9s %9s %5s   %9s %9s %5s" mode corner check \
    wns_before tns_before ends wns_after tns_after ends]]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        lassign [dict get $before $mode $corner $check] wns tns count
        lassign [dict get $after $mode $corner $check] wns_after tns_after count_after
        lappend lines [format "%-6s %-6s %-6s %9.3f %9.3f %5d   %9.3f %9.3f %5d" $mode $corner $check \
          $wns $tns $count $wns_after $tns_after $count_after]
      }
      lappend lines [format "%-6s %-6s %-6s %9.3f %9s %5s   %9.3f" $mode $corner slew \
        [dict get $before $mode $corner slew] - - [dict get $after $mode $corner slew]]
    }
  }
  return $lines
}

# FIGURES OF A ROUTED DATABASE
# Run on its own with METAL_FIGURES_DB, the file writes that database's figures,
# and with METAL_FIGURES_BEFORE the table against an earlier one. The SPEF is
# copied first, since read_corner_spef writes its corner copies beside it and
# the start's folder is not ours to write.
if {[info exists ::env(METAL_FIGURES_DB)]} {
  source [file join [file dirname $metal_script] .. flow open.tcl]
  set work [file rootname $::env(METAL_FIGURES_OUT)]
  file copy -force $::env(METAL_FIGURES_SPEF) $work.spef
  read_db $::env(METAL_FIGURES_DB)
  set_wire_parasitics
  read_corner_spef $work.spef
  set ::clock_tree_built 1
  read_constraints $::env(METAL_FUNC_SDC)
  set_propagated_clock [all_clocks]
  # Outputs of the spares in use, and the scan inputs of used spare flops.
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_x[0-9]+y[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind in {tielo tiehi diode}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {$kind eq "sdfrbpq"} {
          lappend pins [$inst getName]/SCD
        }
      }
    }
  }
  set figures [metal_mode_figures $::env(METAL_FUNC_SDC) $::env(METAL_SHIFT_SDC) $pins]
  set fh [open $::env(METAL_FIGURES_OUT) w]
  puts $fh $figures
  close $fh
  file delete $work.spef $work.spef.slow $work.spef.fast
  if {[info exists ::env(METAL_FIGURES_BEFORE)]} {
    set fh [open $::env(METAL_FIGURES_BEFORE)]
    set before [read $fh]
    close $fh
    set lines [list "routed figures: $::env(METAL_FIGURES_BEFORE_DB) before, $::env(METAL_FIGURES_DB) after" \
      "sign-off extracts again on its own, with its own corner factors" ""]
    set lines [concat $lines [metal_figure_lines $before $figures]]
    lappend lines "" "worst slack through the spares in use, routed" \
      [format "%-40s %8s %8s %8s %8s" pin func_su func_ho shift_su shift_ho]
    foreach pin $pins {
      lappend lines [format "%-40s %8.3f %8.3f %8.3f %8.3f" $pin {*}[dict get $figures pins $pin func] \
        {*}[dict get $figures pins $pin shift]]
    }
    set fh [open $::env(METAL_TABLE) w]
    puts $fh [join $lines \n]
    close $fh
    puts [join $lines \n]
  }
  exit
}

# SETTINGS
set metal_change_file $::env(METAL_CHANGE)
set metal_shift_sdc $::env(METAL_SHIFT_SDC)
set metal_reach [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 200.0}]
set dbu [$block getDefUnits]
if {[file normalize $metal_shift_sdc] eq [file normalize $sdc_file]} {
  error "metal: the round's SDC must be the func mode's, not $metal_shift_sdc"
}

source [file join [file dirname $metal_script] held_route.tcl]

# TAKEN SPARES
# A spare taken since the last route, a diode of an antenna round among them,
# counts as a changed cell in the route that follows: every signal or clock net
# whose held wire covers it on Metal1 or Metal2 is routed again with the changed
# nets, the cluster's tie nets among them. Held, such wires left Metal2 shorts
# beside the taken spares' pins, and in an antenna round markers on held nets
# that stopped the router (DRT-0053). The held route's own procedures stay as
# the fix and spare rounds use them; these two replace them in this session.
set metal_taken {}
proc held_cell_bins {} {
  global metal_taken held_bin
  set block [ord::get_db_block]
  set bins [dict create]
  foreach name [lsort -unique $metal_taken] {
    set box [[$block findInst $name] getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $held_bin}]} {$bx <= [$box xMax] / $held_bin} {incr bx} {
      for {set by [expr {[$box yMin] / $held_bin}]} {$by <= [$box yMax] / $held_bin} {incr by} {
        dict lappend bins $bx,$by $rect
      }
    }
  }
  return $bins
}

# As the held route's split, with the taken spares' bins in every route of the
# round; each route consumes the spares taken before it.
proc held_route_split {} {
  global held_pins changed_nets metal_taken
  set pins [net_pins]
  set bins [held_cell_bins]
  set metal_taken {}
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
  puts "ECO held route: $over nets over taken spares routed again"
  return [list $routed $held]
}

# NO NEW CELLS
# The round repairs antennas with new diodes right after its edits, so that
# command does nothing in this session, and the legalizer finds every cell
# locked. Whether a cell changed is checked again before the route.
rename repair_antennas metal_repair_antennas
proc repair_antennas {args} {
  puts "metal: no antenna diode is inserted before the route"
}

# NAMES
# A change may name a register or net as the database stores it (brackets
# escaped) or plainly.
proc metal_find {kind name} {
  set block [ord::get_db_block]
  set plain [string map {\\ ""} $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $plain] $plain] {
    set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc metal_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $name"
  }
  return $iterm
}

# The middle of a pin, a port or a cell in database units.
proc metal_point {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc metal_loads {net} {
  global antenna_cell
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Tie nets of the clusters are dont_touch, so they are opened for each pin taken
# off or put on them.
proc metal_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc metal_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# SPARES
# Spares by function, with their tile. A spare is free when it is dont_touch,
# every input is on its own cluster's tie net and every output is open.
set metal_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(x[0-9]+y[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> tile kind index]} {
    dict lappend metal_spares $kind [list $inst $tile]
  }
}

proc metal_free {inst tile} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${tile}_low spare_${tile}_high]} {
      return 0
    }
  }
  return 1
}

proc metal_free_counts {} {
  global metal_spares
  set counts [dict create]
  dict for {kind spares} $metal_spares {
    if {$kind in {tielo tiehi}} {
      continue
    }
    dict set counts $kind 0
    foreach spare $spares {
      if {[metal_free {*}$spare]} {
        dict incr counts $kind
      }
    }
  }
  return $counts
}

# The nearest free spare of a function to the centre of some points, within reach.
# METAL_SPARE_AVOID lists spares (glob patterns on names) that are never taken.
proc metal_pick {kind points label} {
  global metal_spares metal_reach dbu
  set avoid [expr {[info exists ::env(METAL_SPARE_AVOID)] ? $::env(METAL_SPARE_AVOID) : {}}]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  foreach spare [expr {[dict exists $metal_spares $kind] ? [dict get $metal_spares $kind] : {}}] {
    lassign $spare inst tile
    if {![metal_free $inst $tile]} {
      continue
    }
    set avoided 0
    foreach pattern [split $avoid] {
      if {$pattern ne "" && [string match $pattern [$inst getName]]} {
        set avoided 1
      }
    }
    if {$avoided} {
      continue
    }
    lassign [metal_point $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y) / $dbu}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $inst $tile $distance]
    }
  }
  set centre [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$best eq ""} {
    error "metal: $label: no free $kind spare in the layout"
  }
  if {[lindex $best 2] > $metal_reach} {
    error [format "metal: %s: no free %s spare within %.1f um of %s um, the nearest free one is %s at %.1f um" \
      $label $kind $metal_reach $centre [[lindex $best 0] getName] [lindex $best 2]]
  }
  return [linsert $best end $centre]
}

# A spare taken into the change loses dont_touch and its ties.
proc metal_take {inst} {
  global metal_taken
  lappend metal_taken [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      metal_disconnect $iterm
    }
  }
}

# CHANGE
set metal_gates {}
set metal_moves [dict create]
set metal_rewires {}
set fh [open $metal_change_file]
foreach line [split [read $fh] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    gate - register {
      lappend metal_gates $line
    }
    move {
      lassign $line - from to loads number
      dict lappend metal_moves $to [list $from $loads $number]
    }
    rewire {
      lappend metal_rewires [lrange $line 1 end]
    }
    default {
      error "metal: unreadable line of $metal_change_file: $line"
    }
  }
}
close $fh
if {[llength $metal_gates] == 0} {
  error "metal: $metal_change_file names no gate"
}
puts "metal: [llength $metal_gates] gates from $metal_change_file, spares within $metal_reach um"

# FIGURES BEFORE
# With the whole design's figures go the slacks through the pins that the change
# will touch: the drivers of its inputs, the loads that it moves and the
# registers that it copies.
set metal_start_pins {}
foreach gate $metal_gates {
  lassign $gate statement label what pins
  foreach {pin name} $pins {
    set net [metal_find net $name]
    if {$net ne "NULL" && [set driver [metal_driver $net]] ne "" && [string match *dbITerm* $driver]} {
      lappend metal_start_pins [list $label [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
  if {$statement eq "register" && [set copied [metal_find inst $what]] ne "NULL"} {
    lappend metal_start_pins [list $label [$copied getName]/D] [list $label [$copied getName]/Q]
  }
}
dict for {new_name moves} $metal_moves {
  set label [lindex [lsearch -inline -index 5 $metal_gates $new_name] 1]
  foreach move $moves {
    foreach load [lindex $move 1] {
      regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
      set inst [metal_find inst $inst_name]
      if {$inst ne "NULL"} {
        lappend metal_start_pins [list $label [$inst getName]/$pin_name]
      }
    }
  }
}
foreach rewire $metal_rewires {
  lassign $rewire from to loads number
  foreach load $loads {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    set inst [metal_find inst $inst_name]
    if {$inst ne "NULL"} {
      lappend metal_start_pins [list rewire_$number [$inst getName]/$pin_name]
    }
  }
}
set metal_start_pins [lsort -unique $metal_start_pins]
set metal_figures_before [metal_mode_figures $sdc_file $metal_shift_sdc [lsort -unique [lmap entry $metal_start_pins {lindex $entry 1}]]]
set metal_free_before [metal_free_counts]

# NEW NETS
# Every new net exists before the first gate is connected, so that a gate may
# take another's output.
set metal_new_nets [dict create]
foreach gate $metal_gates {
  set name [lindex $gate 5]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "metal: line [lindex $gate 6]: net $name exists already or names a cell"
  }
  dict set metal_new_nets $name [odb::dbNet_create $block $name]
}

proc metal_net {name number} {
  global metal_new_nets
  if {[dict exists $metal_new_nets $name]} {
    return [dict get $metal_new_nets $name]
  }
  set net [metal_find net $name]
  if {$net eq "NULL"} {
    error "metal: line $number: net $name is not in the database"
  }
  return $net
}

# Loads moved to a new net, as {iterm from_net line}, checked against the database.
proc metal_move_list {new_name} {
  global metal_moves
  set list {}
  if {![dict exists $metal_moves $new_name]} {
    return $list
  }
  foreach move [dict get $metal_moves $new_name] {
    lassign $move from loads number
    set from_net [metal_net $from $number]
    foreach load $loads {
      regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
      set inst [metal_find inst $inst_name]
      if {$inst eq "NULL"} {
        error "metal: line $number: cell $inst_name is not in the database"
      }
      set iterm [metal_pin $inst $pin_name]
      if {[$iterm getNet] ne $from_net} {
        error "metal: line $number: $load is not on net $from"
      }
      if {![$iterm isInputSignal]} {
        error "metal: line $number: $load is not an input"
      }
      lappend list [list $iterm $from_net $number]
    }
  }
  return $list
}

proc metal_move {moves net} {
  foreach move $moves {
    set iterm [lindex $move 0]
    metal_disconnect $iterm
    metal_connect $iterm $net
  }
}

# SCAN NEIGHBOUR
# The flop after which a spare flop joins a chain: a scan flop of the same clock,
# nearest to the spare, whose Q drives exactly one scan input, directly, and
# whose scan enable net has room for one more load.
proc metal_scan_flop {inst} {
  foreach pin {D Q CLK SCD SCE} {
    if {[$inst findITerm $pin] eq "NULL"} {
      return 0
    }
  }
  return [expr {![string match spare_* [$inst getName]]}]
}

proc metal_clocks {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    error "metal: the timer finds no clock pin of [$inst getName]"
  }
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# METAL_CHAIN_AVOID lists flops (glob patterns on names without escapes) that
# are never taken as a chain place, since the Q net of a chain place is routed
# again.
proc metal_chain_place {spare clocks label} {
  global metal_max_fanout
  lassign [metal_point $spare] x y
  set avoid [expr {[info exists ::env(METAL_CHAIN_AVOID)] ? $::env(METAL_CHAIN_AVOID) : {}}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set avoided 0
    foreach pattern [split $avoid] {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {$avoided} {
      continue
    }
    if {[metal_scan_flop $inst]} {
      lassign [metal_point $inst] fx fy
      lappend flops [list [expr {hypot($fx - $x, $fy - $y)}] $inst]
    }
  }
  foreach entry [lsort -real -index 0 $flops] {
    set inst [lindex $entry 1]
    set q_net [[$inst findITerm Q] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$q_net eq "NULL" || $enable eq "NULL" || [metal_loads $enable] >= $metal_max_fanout} {
      continue
    }
    set next {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1 || ![metal_scan_flop [[lindex $next 0] getInst]]} {
      continue
    }
    if {[metal_clocks $inst] ne $clocks} {
      continue
    }
    return [list $inst [lindex $next 0] [expr {[lindex $entry 0] / double([[ord::get_db_block] getDefUnits])}]]
  }
  error "metal: $label: no flop of clock $clocks links directly to a scan input"
}

# CLOCK LEAF
# The copied register's leaf, or, when it has no room for another sink, the
# leaf of the same branch with room that is nearest to the spare. A leaf's
# branch is the net that drives its buffer, so every leaf found is gated like the
# register's own.
proc metal_clock_leaf {leaf spare label} {
  global metal_max_fanout
  set sinks [metal_loads $leaf]
  if {$sinks < $metal_max_fanout} {
    return [list $leaf $sinks]
  }
  set driver [metal_driver $leaf]
  if {$driver eq "" || ![string match *dbITerm* $driver] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "metal: $label: clock leaf [$leaf getName] has $sinks sinks and is not driven by a buffer"
  }
  set branch [[metal_pin [$driver getInst] A] getNet]
  lassign [metal_point $spare] x y
  set best ""
  foreach iterm [$branch getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set other [[metal_pin $inst X] getNet]
    if {$other eq "NULL" || $other eq $leaf || [metal_loads $other] >= $metal_max_fanout} {
      continue
    }
    lassign [metal_point $inst] bx by
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "metal: $label: clock leaf [$leaf getName] has $sinks sinks and no other leaf of branch [$branch getName] has room"
  }
  return [list [lindex $best 1] [metal_loads [lindex $best 1]]]
}

# CONNECT
# Each gate's spare is picked from the centre of the drivers of its inputs and
# the loads that it takes over; a register's also from the register it copies.
set metal_used {}
set metal_watch [dict create]
set metal_register_lines {}
set metal_gained {}
set metal_spare_of [dict create]
foreach gate $metal_gates {
  lassign $gate statement label what pins out_pin new_name number
  set moves [metal_move_list $new_name]
  set new_net [dict get $metal_new_nets $new_name]
  set points {}
  set inputs [dict create]
  foreach {pin name} $pins {
    set net [metal_net $name $number]
    dict set inputs $pin $net
    if {[dict exists $metal_spare_of $name]} {
      lappend points [metal_point [dict get $metal_spare_of $name]]
    } elseif {[set driver [metal_driver $net]] ne ""} {
      lappend points [metal_point $driver]
    }
  }
  foreach move $moves {
    lappend points [metal_point [lindex $move 0]]
  }
  set kind $what
  if {$statement eq "register"} {
    set kind sdfrbpq
    set copied [metal_find inst $what]
    if {$copied eq "NULL" || ![metal_scan_flop $copied] || [$copied findITerm RESET_B] eq "NULL"} {
      error "metal: line $number: $what is no scan flop with reset in the database"
    }
    lappend points [metal_point $copied]
  }
  if {[llength $points] == 0} {
    error "metal: line $number: $label connects no placed pin"
  }
  lassign [metal_pick $kind $points $label] spare tile distance centre
  dict set metal_spare_of $new_name $spare
  metal_take $spare

  dict for {pin net} $inputs {
    metal_connect [metal_pin $spare $pin] $net
    lappend metal_gained $net
  }
  metal_connect [metal_pin $spare $out_pin] $new_net
  metal_move $moves $new_net

  # A register's clock, reset and chain follow the register that it copies. A
  # tied reset takes the cluster's own tie of the same value.
  if {$statement eq "register"} {
    lassign [metal_clock_leaf [[metal_pin $copied CLK] getNet] $spare $label] leaf sinks
    metal_connect [metal_pin $spare CLK] $leaf

    set reset [[metal_pin $copied RESET_B] getNet]
    if {$reset eq "NULL"} {
      error "metal: line $number: $what has no reset connection"
    }
    set reset_driver [metal_driver $reset]
    if {$reset_driver ne "" && [string match *dbITerm* $reset_driver]
        && [string match sg13g2_tiehi* [[[$reset_driver getInst] getMaster] getName]]} {
      set reset [$block findNet spare_${tile}_high]
      if {$reset eq "NULL"} {
        error "metal: line $number: cluster $tile has no net spare_${tile}_high"
      }
      set reset_text "tied high by [$reset getName]"
    } else {
      lappend metal_gained $reset
      set reset_text "net [$reset getName]"
    }
    metal_connect [metal_pin $spare RESET_B] $reset

    lassign [metal_chain_place $spare [metal_clocks $copied] $label] previous next chain_distance
    set previous_q [[metal_pin $previous Q] getNet]
    set enable [[metal_pin $previous SCE] getNet]
    metal_connect [metal_pin $spare SCE] $enable
    metal_connect [metal_pin $spare SCD] $previous_q
    metal_disconnect $next
    metal_connect $next $new_net
    lappend metal_gained $enable

    lappend metal_register_lines "$label copies [$copied getName]: clock leaf [$leaf getName] ($sinks sinks before),\
      reset $reset_text, chain [$previous getName]/Q -> [$spare getName]/SCD, [$spare getName]/Q ->\
      [[$next getInst] getName]/SCD ([format %.1f $chain_distance] um), scan enable [$enable getName]"
  }
  dict set metal_watch [$spare getName]/$out_pin $label
  if {$statement eq "register"} {
    dict set metal_watch [$spare getName]/SCD $label
    dict set metal_watch [[$next getInst] getName]/SCD $label
  }
  lappend metal_used [list $label $kind [$spare getName] $tile [format %.1f $distance] $centre $new_name [llength $moves]]
  puts "metal: $label takes [$spare getName] at [format %.1f $distance] um from $centre um"
}

# REWIRED LOADS
# A load goes onto a net of the database whose driver no gate of the change
# touches. The driver must not lie in the load's own combinational fan-out, or
# the rewire would close a loop.
proc metal_fanout_cells {iterm} {
  set seen [dict create]
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[$inst findITerm CLK] ne "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $seen
}

set metal_rewire_lines {}
foreach rewire $metal_rewires {
  lassign $rewire from to loads number
  if {[dict exists $metal_new_nets $from] || [dict exists $metal_new_nets $to]} {
    error "metal: line $number: a rewire joins existing nets only, and $from or $to is new"
  }
  set from_net [metal_net $from $number]
  set to_net [metal_net $to $number]
  set driver [metal_driver $to_net]
  if {$driver eq "" || ![string match *dbITerm* $driver] || [$to_net getSigType] ne "SIGNAL"} {
    error "metal: line $number: net $to has no driving cell"
  }
  foreach load $loads {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    set inst [metal_find inst $inst_name]
    if {$inst eq "NULL"} {
      error "metal: line $number: cell $inst_name is not in the database"
    }
    set iterm [metal_pin $inst $pin_name]
    if {[$iterm getNet] ne $from_net} {
      error "metal: line $number: $load is not on net $from"
    }
    if {![$iterm isInputSignal]} {
      error "metal: line $number: $load is not an input"
    }
    if {[dict exists [metal_fanout_cells $iterm] [[$driver getInst] getName]]} {
      error "metal: line $number: rewiring $load onto $to closes a loop through [[$driver getInst] getName]"
    }
    metal_disconnect $iterm
    metal_connect $iterm $to_net
    dict set metal_watch [$inst getName]/$pin_name rewire_$number
    lappend metal_rewire_lines "rewire_$number [$inst getName]/$pin_name from [$from_net getName] to [$to_net getName],\
      driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    puts "metal: line $number: [$inst getName]/$pin_name rewired from [$from_net getName] to [$to_net getName]"
  }
  lappend metal_gained $to_net
}

# FANOUT
foreach net [lsort -unique $metal_gained] {
  if {[$net getSigType] eq "SIGNAL" && [metal_loads $net] > $metal_max_fanout} {
    error "metal: net [$net getName] has [metal_loads $net] loads after the change, over the limit of $metal_max_fanout"
  }
}

# ESTIMATED PARASITICS
# The changed nets are estimated from their Steiner trees and every other net
# keeps its extracted wire. A net estimated alone crashes the estimator until one
# whole estimate has run, and a net read from the SPEF must not keep its old
# pins, so the changed nets are left out of a copy of the round's SPEF.
set metal_pins_after [net_pins]
set metal_changed {}
dict for {name pins} $metal_pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend metal_changed $name
  }
}
estimate_parasitics -placement
set plain_changed [dict create]
foreach name $metal_changed {
  dict set plain_changed [string map {\\ ""} $name] 1
}
set source [open $eco_prefix.before.spef]
set kept [open $eco_prefix.metal_kept.spef w]
set left_out [dict create]
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
    if {[dict exists $plain_changed [string map {\\ ""} $name]]} {
      dict set left_out *$id 1
    }
  } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set skip [dict exists $left_out $id]
  }
  if {!$skip} {
    puts $kept $line
  } elseif {$line eq "*END"} {
    set skip 0
  }
}
close $source
close $kept
read_corner_spef $eco_prefix.metal_kept.spef
foreach name $metal_changed {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "metal: the timer finds no net $name"
  }
  est::estimate_parasitic_net $net
}
puts "metal: [llength $metal_changed] changed nets estimated, [dict size $left_out] of them left out of the SPEF"

# TIMING BEFORE ROUTING
# Hold is timed at the fast corner in func and shift, and setup at the slow one,
# on the estimated nets. The change stops here when either is negative.
set metal_figures_after [metal_mode_figures $sdc_file $metal_shift_sdc [dict keys $metal_watch]]

proc metal_slack_line {figures label name} {
  set slacks {}
  foreach mode {func shift} {
    foreach slack [dict get $figures pins $name $mode] {
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend slacks -
      } else {
        lappend slacks [format %.3f $slack]
      }
    }
  }
  return [format "%-16s %-40s %8s %8s %8s %8s" $label $name {*}$slacks]
}

set metal_start_lines {}
foreach entry $metal_start_pins {
  lappend metal_start_lines [metal_slack_line $metal_figures_before {*}$entry]
}
set metal_path_lines {}
dict for {name label} $metal_watch {
  lappend metal_path_lines [metal_slack_line $metal_figures_after $label $name]
}

proc metal_write_report {} {
  global eco_prefix metal_change_file metal_reach metal_used metal_register_lines metal_path_lines \
    metal_figures_before metal_figures_after metal_free_before metal_changed metal_diodes metal_start_lines
  set lines [list "metal-only change $metal_change_file, spares within $metal_reach um" ""]
  lappend lines [format "%-16s %-8s %-28s %-7s %8s %-20s %-24s %s" label function spare tile distance centre_um new_net loads_moved]
  foreach used $metal_used {
    lassign $used label kind spare tile distance centre new_name loads
    lappend lines [format "%-16s %-8s %-28s %-7s %8s %-20s %-24s %s" $label $kind $spare $tile $distance $centre $new_name $loads]
  }
  foreach diode $metal_diodes {
    lassign $diode net spare tile distance
    lappend lines [format "%-16s %-8s %-28s %-7s %8s %-20s %-24s %s" antenna diode $spare $tile $distance - $net 0]
  }
  lappend lines "" {*}$metal_register_lines
  if {[llength $::metal_rewire_lines]} {
    lappend lines "" {*}$::metal_rewire_lines
  }
  set free_after [metal_free_counts]
  lappend lines "" "free spares before and after: [join [lmap {kind count} $metal_free_before {string cat $kind " " $count "/" [dict get $free_after $kind]}] {, }]"
  lappend lines "nets changed by the change: [llength $metal_changed] ([join $metal_changed { }])"
  lappend lines "" "timing before the change (extracted) and after it (changed nets estimated, before routing)"
  lappend lines {*}[metal_figure_lines $metal_figures_before $metal_figures_after]
  set header [format "%-16s %-40s %8s %8s %8s %8s" label pin func_su func_ho shift_su shift_ho]
  lappend lines "" "worst slack through the pins that the change touches, at the start (extracted)"
  lappend lines $header {*}$metal_start_lines
  lappend lines "" "worst slack through the change's new pins (changed nets estimated)"
  lappend lines $header {*}$metal_path_lines
  set fh [open $eco_prefix.metal.txt w]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
}

set metal_diodes {}
metal_write_report
foreach mode $metal_modes {
  set hold [lindex [dict get $metal_figures_after $mode fast hold] 0]
  set setup [lindex [dict get $metal_figures_after $mode slow setup] 0]
  if {$hold < 0.0 || $setup < 0.0} {
    error "metal: the change fails in $mode before routing: hold [format %.3f $hold] ns at the fast corner, setup [format %.3f $setup] ns at the slow corner"
  }
}

# ROUTE AND ANTENNAS
# No diode cell may be added, so a net over the antenna limit after the route
# takes a free diode of the nearest cluster, and the held route then routes the
# nets whose pins changed. The round fails when a violation remains.
rename eco_detailed_route metal_held_route

proc metal_antenna_nets {report} {
  set nets [dict create]
  set fh [open $report]
  set net ""
  set pin ""
  foreach line [split [read $fh] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $fh
        error "metal: unparsed violation in $report: $line"
      }
      dict lappend nets $net $pin
    }
  }
  close $fh
  return $nets
}

# With METAL_DIODE_SESSION set, the diodes are taken and connected after the
# first route, and their nets, with the signal nets whose wires cover a taken
# diode, are written to PREFIX.diode_nets.rpt in the router's marker format for
# the next session to route. A second detailed route
# in the round's own session stopped with DRT-0053 in three of four reload
# rounds, on a few nets, while fresh sessions routed such nets cleanly.
proc metal_diode_session {report} {
  global eco_prefix metal_diodes
  set antenna_report $eco_prefix.metal_antenna_1.rpt
  set count [check_antennas -report_file $antenna_report]
  set nets [metal_antenna_nets $antenna_report]
  if {$count && [dict size $nets] == 0} {
    error "metal: check_antennas counts $count nets, but $antenna_report names none"
  }
  set fh [open $eco_prefix.diode_nets.rpt w]
  if {[dict size $nets]} {
    # No incremental global route here: it takes the wires of every net whose
    # pins changed, and the round must end with every net wired.
    dict for {name pins} $nets {
      set net [metal_find net $name]
      regexp {^(.*)/([^/]+)$} [lindex $pins 0] -> inst_name pin_name
      set point [metal_point [metal_pin [metal_find inst $inst_name] $pin_name]]
      lassign [metal_pick diode [list $point] "antenna on $name"] diode tile distance
      set tie [[metal_pin $diode A] getNet]
      metal_take $diode
      metal_connect [metal_pin $diode A] $net
      lappend metal_diodes [list $name [$diode getName] $tile [format %.1f $distance]]
      puts "metal: antenna on $name takes [$diode getName] at [format %.1f $distance] um, routed in the next session"
      puts $fh "violation type: Antenna diode\n\tsrcs: net:[$net getName]"
      puts $fh "violation type: Diode tie\n\tsrcs: net:[$tie getName]"
    }

    # Signal nets whose wires cover a diode taken here go to the next session too.
    set bins [held_cell_bins]
    set ::metal_taken {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
          && ![dict exists $nets [$net getName]] && [held_over_cells $net $bins]} {
        puts $fh "violation type: Over diode\n\tsrcs: net:[$net getName]"
      }
    }
  }
  close $fh
  metal_write_report
}

proc eco_detailed_route {report iterations} {
  global eco_prefix metal_diode_rounds metal_diodes metal_reach added resized moved removed
  if {[llength [concat $added $resized $moved $removed]]} {
    error "metal: the round changed cells: added $added, resized $resized, moved $moved, removed $removed"
  }
  metal_held_route $report $iterations
  if {[info exists ::env(METAL_DIODE_SESSION)]} {
    metal_diode_session $report
    return
  }
  for {set round 1} {1} {incr round} {
    set antenna_report $eco_prefix.metal_antenna_$round.rpt
    set count [check_antennas -report_file $antenna_report]
    if {$count == 0} {
      break
    }
    set nets [metal_antenna_nets $antenna_report]
    if {[dict size $nets] == 0} {
      error "metal: check_antennas counts $count nets, but $antenna_report names none"
    }
    if {$round > $metal_diode_rounds} {
      metal_write_report
      error "metal: [dict size $nets] nets still break the antenna rule after $metal_diode_rounds rounds of spare diodes: [dict keys $nets]"
    }
    global_route -start_incremental -allow_congestion
    dict for {name pins} $nets {
      set net [metal_find net $name]
      regexp {^(.*)/([^/]+)$} [lindex $pins 0] -> inst_name pin_name
      set point [metal_point [metal_pin [metal_find inst $inst_name] $pin_name]]
      lassign [metal_pick diode [list $point] "antenna on $name"] diode tile distance
      metal_take $diode
      metal_connect [metal_pin $diode A] $net
      lappend metal_diodes [list $name [$diode getName] $tile [format %.1f $distance]]
      puts "metal: antenna on $name takes [$diode getName] at [format %.1f $distance] um"
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 3
    metal_held_route $report $iterations
  }
  metal_write_report
}
