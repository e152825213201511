source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/detail_route.odb
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# CHECKS
# Nets over the antenna limit after routing are reported here and repaired by the
# ECO stage.
check_placement -verbose
check_antennas -report_file $report_dir/antenna_routed.rpt

global_connect
write_db $build_dir/antenna.odb

# ROUTED TIMING
# Extraction rewrites the wires and drops the router's patches, so it follows
# the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_corner_spef $build_dir/routed.spef
report_stage routed
