source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/global_place.odb
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -skip_last_gasp
if {$rebuffer_chain_length > 0} {
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  if {[remove_rebuffer_chains $rebuffer_chain_length sg13g2_buf_1]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -skip_buffering
  }
}
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# New buffers join the supply nets by the rules stored with the grid.
global_connect

report_stage detail_place
write_db $build_dir/placed.odb
