source [file join [file dirname [info script]] open.tcl]

read_db $build_dir/floorplan.odb
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The pins are fixed at the floorplan and placed with the cells, so that the port
# registers and buffers are pulled to their edges. Timing-driven mode is left off.
# With the scan inputs still open it changed neither wirelength nor slack in a
# trial on this netlist.
global_placement -density $place_density -routability_driven

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Gain-based buffering builds the reset and scan enable trees from strong
# buffers. The default chains of buf_1 missed the 6 ns reset bound.
repair_design -buffer_gain 4.0
estimate_parasitics -placement

# New buffers join the supply nets by the rules stored with the grid.
global_connect

report_stage global_place
write_db $build_dir/global_place.odb
