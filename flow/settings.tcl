# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set target_utilization 0.46
set growth_allowance 1.28                 ;# placement repair, clock tree and hold repair
set aspect_ratio 1.5
# Core width and height in um, fixed at RTL freeze: the values that the netlist
# gave to the target utilization above (die 2337.12 x 1568.70 um with the margins).
set core_size {2316.96 1546.02}
set core_margin_x 10.08                   ;# 21 Metal2 tracks
set core_margin_y 11.34                   ;# 3 rows
set row_height 3.78
set site_width 0.48
set track_x 0.48
set track_y 0.42

# MACROS
set macro_halo 5.0
set strip_gap 5.0                         ;# between the previous-field SRAMs
set pair_channel 100.0                    ;# pin channel inside a stacked pair
set pair_gap 10.0                         ;# between stacked pairs
set fbuf_band 30.0                        ;# read register band under the north strip

# PINS
set fab_pitch 1.44
set fab_pitch_narrow 0.96
set fab_min_gap 250.0
set pin_corner_keepout 20.0

# POWER GRID
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set sram_m5_width 2.0
set sram_m5_pitch 20.0

# PLACEMENT
set place_density 0.50
set fab_region_height 120.0
set decide_width 300.0
set decide_occupancy 0.5
set decide_band_gap 20.0                  ;# between the decision region and the fabric band
set scan_chains 8                         ;# on clk_core, chain 8 is on clk_fab

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                  ;# the kit's fanout limit
set clock_cluster_diameter 60.0
# The root buffers stand every 200 um: at 100 um the trunks carried repeater chains,
# 19 buffers deep, and insertion reached 2.825 ns against 2.7 (closure pass).
set clock_buffer_distance 200.0
set clock_max_fanout 8
set gate_delay_buffer sg13g2_buf_2
set gate_delay_step 0.10                   ;# ns, one sg13g2_buf_2 at the slow corner
set sram_clock_feed_level 1               ;# tree levels above the read registers' leaf buffer
set hold_margin 0.05

# WIRE PARASITICS
# Estimates are scaled to what sign-off sees. On the routed block of the closure
# pass, extracted wire capacitance exceeded the placement estimate by 15% (1.2 to
# 1.3 times on nets over 100 fF, against the global-route estimate as well), and
# sign-off takes 1.12 times the extracted value at the slow corner and 0.88 times
# at the fast one. Hold keeps the kit's values, so its repair is not optimistic.
set wire_capacitance_scale {slow 1.30 fast 1.00}

# REPAIR
# A sg13g2_buf_2 at the slow corner drives 1000 um of average wire (0.173 fF/um)
# with a 0.57 ns output slew, and a buf_1 with 1.13 ns. A limit of 400 um put 6,889
# buffers on 3,019 nets after the tree, and global route no longer cleared its
# overflow.
set max_wire_length 1000.0
set rebuffer_chain_length 0               ;# chains of this many rebuffer cells are removed, 0 keeps them

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
# Reductions of 0.45 on Metal2 and 0.3 on Metal3 moved 9% of their demand up to
# Metal4 and Metal5, but repair at global route then stalled in the incremental
# router for over ten minutes, where these values took one.
set layer_adjustments {Metal2 0.35 Metal3 0.15 Metal4 0.15 Metal5 0.05}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
set route_seed 42
set route_iterations 20                   ;# the last few markers stopped moving after 14
set antenna_margin 50                     ;# percent, at global route
set antenna_route_iterations 10

# SPEED GRADE
# A grade's own settings, named by GRADE_SETTINGS, replace values above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
