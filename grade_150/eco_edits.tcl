# CLOCK PINS FAR FROM THEIR BUFFER
# The tree hung five read registers of u_fbuf_next_2 on upper-level nets, 330 to
# 520 um from their buffers, and sign-off read 268 ps of clock slew at the
# typical corner where the limit is 150. Each register clock pin farther than
# far_clock_pin from its net's driver gets a clock buffer beside it.
set far_clock_pin 300.0
set dbu [$block getDefUnits]
set clock_buffered 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^sg13g2_(buf|inv|lgcp|slgcp)} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_clock_pin * $dbu} {
      continue
    }
    incr clock_buffered
    set pin ""
    foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
      if {[sta::sta_to_db_pin $candidate] eq $iterm} {
        set pin $candidate
      }
    }
    set clock_buffer [insert_buffer -net [get_nets [$net getName]] -load_pins [list $pin] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [eco_name eco_[file tail $eco_prefix]_clock buffer $clock_buffered] \
      -net_name [eco_name eco_[file tail $eco_prefix]_clock net $clock_buffered]]
    [[[sta::sta_to_db_inst $clock_buffer] findITerm X] getNet] setSigType CLOCK
  }
}
puts "ECO clock pins farther than $far_clock_pin um from their buffer: $clock_buffered buffers"

# DESIGN RULES
# As eco_repair in flow/eco.tcl.
fix_electrical_violators
set held [diode_fanout_nets]
foreach net $held {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}

# WEAK DRIVERS ON THE LAST SETUP PATHS
# repair_timing stopped at -0.679 ns on u_ingest/busy, whose path from the
# loaders ends in two sg13g2_nand3_1 on routed nets of 95 and 62 fF (1.2 and
# 0.75 ns). On every path still under the setup margin, a single-drive gate
# slower than weak_stage_delay gets a buffer beside it for its whole net.
set weak_stage_delay 0.40
set prefix eco_[file tail $eco_prefix]_setup
set dbu [$block getDefUnits]
set buffered 0
set done [dict create]
set paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
  -group_path_count 100 -endpoint_path_count 1]
foreach path $paths {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set net [$iterm getNet]
      if {$arrival - $previous > $weak_stage_delay && [string match sg13g2_*_1 $master] &&
          ![string match sg13g2_*df* $master] && $net ne "NULL" && ![dict exists $done [$net getName]]} {
        dict set done [$net getName] 1
        lassign [$iterm getAvgXY] -> x y
        incr buffered
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name [eco_name $prefix buffer $buffered] -net_name [eco_name $prefix net $buffered]
        puts [format "ECO weak driver %s (%s) %.3f ns, buffered" [$inst getName] $master \
          [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
}
puts "ECO weak drivers on [llength $paths] paths under the setup margin: $buffered buffers"

# SETUP AND HOLD REPAIR
# On the first round's wires, the buffering of repair_timing stopped the round
# with RSZ-0074 (no tree from the global routes of u_seq/cand_target[1]), so
# setup repair here only sizes and removes buffers.
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
