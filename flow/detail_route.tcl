source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/global_route.odb
read_constraints
set_wire_parasitics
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

global_connect
write_db $build_dir/detail_route.odb

# ANTENNAS
# A round of repair_antennas and detailed_route in this session began again at
# 18,035 markers, close to a second full route of 40 minutes, so nets over the
# limit are repaired by the ECO stage, which routes again only the nets that its
# diodes touch. The count after routing is reported here.
check_antennas -report_file $report_dir/antenna_0.rpt
