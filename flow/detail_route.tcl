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
# The guides are kept in the database, so the router starts from them. The
# routed database is written before antenna repair, which is a stage of its own.
detailed_route \
  -or_seed $route_seed \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1
global_connect
write_db $build_dir/detail_route.odb
