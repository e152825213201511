source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/detail_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS
# Global route put diodes on every net that its estimate found within 30% of the
# limit. A detailed_route on the routed database does not keep the routed wires
# as they are: after 271 diodes the first pass's rerun began again at 19,376
# markers, and on the flow's small gcd design an unchanged routed database gave
# 25 markers at the rerun's first iteration where its own route had ended at 0.
# A round here would cost about as long as the first route (2 hours), so the routed
# wires are checked and reported, and the nets still over the limit stand as a
# listed miss. With post_route_rounds above 0 the loop repairs them: the fill is
# taken out to make room, diodes go in, and the router runs again with
# antenna_route_iterations (settings.tcl) at most. antenna_repair_rounds in
# settings.tcl is not read while this holds.
set post_route_rounds 0
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna_$antenna_rounds.rpt] && $antenna_rounds < $post_route_rounds} {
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
