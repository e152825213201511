# MODE
# The including file sets occ_mode to func, shift or flow. Flow times func periods
# with scan_en and test_mode left free, so that shift paths get hold repair.
if {![info exists occ_mode]} {
  set occ_mode flow
}
if {$occ_mode ni {func shift flow}} {
  error "occ.sdc: unknown mode $occ_mode"
}
set shift [expr {$occ_mode eq "shift"}]

# CORE CLOCK
# The speed grade sets CORE_PERIOD_NS, as a sign-off mode variable or in the
# flow's environment. Without it the period is the 133 MHz release's.
if {![info exists CORE_PERIOD_NS]} {
  if {[info exists ::env(CORE_PERIOD_NS)]} {
    set CORE_PERIOD_NS $::env(CORE_PERIOD_NS)
  } else {
    set CORE_PERIOD_NS 7.518
  }
}
set core_period [expr {$shift ? 40.0 : $CORE_PERIOD_NS}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# FABRIC CLOCK
set fab_period [expr {$shift ? 40.0 : 6.25}]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
# Shift mode uses the 0.20 ns setup uncertainty on both clocks.
set_clock_uncertainty -setup [expr {$shift ? 0.20 : 0.18}] [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# CLOCK RELATION
if {$occ_mode eq "flow"} {
  # The flow times both scan enables in one session at func periods, which have no
  # common period. Each test input carries a delay on each clock, so the groups
  # only drop the launch on the wrong clock.
  set_clock_groups -asynchronous -group clk_core -group clk_fab
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$occ_mode eq "func"} {
  # Functional mode holds every scan enable and clock gate SCE low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode releases resets only through the synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
  # Shift mode holds every scan enable and clock gate SCE high.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]
proc budget {func_ns} {
  upvar shift shift
  return [expr {$shift ? 12.0 : $func_ns}]
}

# INGEST
set ingest_in [get_ports {ingest_data[*] ingest_valid}]
set_input_delay {*}$core_outside -max [budget 3.0] $ingest_in
set_input_delay {*}$core_outside -min 0.0 $ingest_in
set_output_delay {*}$core_outside -max [budget 3.0] [get_ports ingest_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ingest_ready]

# INTERPOLATOR
set_input_delay {*}$core_outside -max [budget 3.4] [get_ports req_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports req_strobe]
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max [budget 3.0] $result_out
set_output_delay {*}$core_outside -min 0.0 $result_out

# FABRIC FEEDTHROUGH
set_input_delay {*}$fab_outside -max [budget 3.1] [get_ports {fab_in[*]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {fab_in[*]}]
set_output_delay {*}$fab_outside -max [budget 3.1] [get_ports {fab_out[*]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {fab_out[*]}]

# SCAN CHAINS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_fab.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [budget 3.0] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [budget 3.0] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fab_outside -max [budget 3.0] [get_ports {scan_in[8]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside -max [budget 3.0] [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[8]}]

# scan_en and test_mode reach registers of both clocks. They are constant in func
# and timed against 40 ns in shift, so the flow, which runs at func periods with
# them free, holds them to the period alone.
set test_in [get_ports {scan_en test_mode}]
set test_budget [expr {$occ_mode eq "flow" ? 0.0 : [budget 3.0]}]
set_input_delay {*}$core_outside -max $test_budget $test_in
set_input_delay {*}$core_outside -min 0.0 $test_in
set_input_delay {*}$fab_outside -max $test_budget -add_delay $test_in
set_input_delay {*}$fab_outside -min 0.0 -add_delay $test_in

# RESETS
# Both resets are asserted asynchronously and released through occ_rstsync (or
# directly under test_mode), so only their wire and buffer delay is bounded.
set reset_ports [get_ports {rst_core_n rst_fab_n}]
# Bounds assertion to within one fabric period at every register it reaches.
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
# Outputs are not sampled while a reset is asserted, and under test_mode the core
# reset reaches ingest_ready without a register, so the outputs only have to
# settle within one shift period, external delay included.
set_max_delay 40.0 -ignore_clock_latency -from $reset_ports -to [all_outputs]
# Removal is not checked because release is synchronized in each domain.
set_false_path -hold -from $reset_ports
