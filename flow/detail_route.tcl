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
# Each round is run in this session, so that the router keeps its state and routes
# again only what the diodes disturbed.
set antenna_round 0
while {[check_antennas -report_file $report_dir/antenna_$antenna_round.rpt] > 0 && $antenna_round < $antenna_repair_rounds} {
  incr antenna_round
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -or_seed $route_seed \
    -output_drc $report_dir/route_drc_$antenna_round.rpt \
    -droute_end_iter $antenna_route_iterations \
    -verbose 1
}
puts "antenna rounds after routing: $antenna_round"

global_connect
write_db $build_dir/detail_route.odb
