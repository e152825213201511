source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/cts.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# ROUTING RESOURCES
# Metal2 is kept free for pin access under the cells and Metal3 for the gather
# region's short connections, so long nets go up to Metal4 and Metal5.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Timing is not repaired here. With the incremental router, repair_timing stopped
# on a buffer that repair_design had just added (DRT-9419), so repair is done at
# the clock tree stage and by the ECO after routing.

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# FILL
# Fill goes in before detailed routing, because the router then keeps clear of it.
# No decap cells are used: they break Metal1 spacing beside some cells.
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/global_route.odb
