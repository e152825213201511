source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/global_route.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
# The guides are kept in the database, so the router starts from them.
detailed_route \
  -or_seed $route_seed \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna.rpt] && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 10
  filler_placement $fill_cells
  detailed_route \
    -or_seed $route_seed \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  incr antenna_rounds
}
global_connect
write_db $build_dir/detail_route.odb
