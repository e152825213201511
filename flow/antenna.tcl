source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/detail_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS
# Global route repairs antennas by its own estimate. Those that the routed wires
# still break get diodes, after the fill is taken out to make room, and the
# router runs again on the changed nets with fewer iterations.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna_$antenna_rounds.rpt] && $antenna_rounds < $antenna_repair_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -or_seed $route_seed \
    -output_drc $report_dir/antenna_route_drc.rpt \
    -droute_end_iter $antenna_route_iterations \
    -verbose 1
  incr antenna_rounds
}
global_connect
write_db $build_dir/antenna.odb
