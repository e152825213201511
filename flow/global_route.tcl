source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/cts.odb
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM INPUT DIODES
# The SRAM LEF gives its input pins no antenna values, so check_antennas and
# repair_antennas cannot see the nets into them. Each signal input gets a diode
# beside its pin. Clock pins and tied pins are left out.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set sram_diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diodes]
    [$diode findITerm A] connect $net
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
      set y [expr {[$sram_box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$sram_box yMax] + round($macro_halo * $dbu)}]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
puts "SRAM input diodes: $sram_diodes"
global_connect
detailed_placement
check_placement -verbose

# ROUTING RESOURCES
# Metal2 is kept for pin access under the cells and Metal3 for short connections,
# so long nets go up to Metal4 and Metal5.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# DESIGN RULE REPAIR
# New and moved cells are legalized between the incremental route's start and end,
# so that the router sees every new buffer on a legal site.
repair_design -max_wire_length $max_wire_length
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# TIMING REPAIR
# Nets that the repair changes are estimated from placement. With the router as
# the source, hold repair routed and legalized again after every few buffers, at
# about a minute each, for 154 endpoints. The router does not know the new nets,
# so the design is legalized and routed again in full, which takes about a minute.
estimate_parasitics -global_routing
est::set_parasitics_src placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repair_timing.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Fill goes in before detailed routing, because the router then keeps clear of it.
# No decap cells are used: they break Metal1 spacing beside some cells.
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/global_route.odb
