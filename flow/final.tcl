source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]

# The base takes the ECO round's database, the ECO revision its own round's.
if {[info exists ::env(FINAL_INPUT_DB)]} {
  read_db $::env(FINAL_INPUT_DB)
} else {
  read_db $build_dir/antenna.odb
}
set_wire_parasitics

# CHECKS
check_placement -verbose
check_antennas -report_file $report_dir/final_antenna.rpt

# NAMES
# A net named like an instance makes the written Verilog declare a wire and a
# cell alike, which Yosys rejects, so such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed, an instance has its name"
    $net rename [$net getName]_net
  }
}

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/occ.odb
write_def $final_dir/occ.def
write_verilog $final_dir/occ.v
write_verilog -include_pwr_gnd $final_dir/occ.pg.v

# PARASITICS
# Extraction with the platform's rules gives the flow's last slack. Sign-off
# extracts again on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/occ.spef
read_corner_spef $final_dir/occ.spef

# TIMING
# The SDC follows the SPEF, as in sign-off: at_mean_arrival picks the reference
# register of the port budgets from the clock arrivals at the time it is read.
# The ECO revision names its own SDC in FINAL_SDC.
set final_sdc [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : "$project_root/constraints/occ.sdc"}]
set ::clock_tree_built 1
read_constraints $final_sdc
set_propagated_clock [all_clocks]
report_stage final
report_macro_pins $report_dir/final.electrical.txt
