First routed pass and whole sign-off run
========================================

Commit 3258ec8 (outline fixed at RTL freeze in 85c1e61, antenna stage without a reroute round in 2b0aa7e, GDS stream in 3258ec8) was built with ``make gds NUM_CORES=12`` from an empty build folder, and then ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran the whole sign-off and the project's own checks on it. Two ECO trials on the same routed database followed (commit ba52a22, taken out again in ff57674); they are described further down and none is applied.

Stage times
-----------

At 12 threads, from ``build/occ/logs``:

============= ========= ===============================================
Stage         Time (s)  Result
============= ========= ===============================================
synth         30        40,603 cells
floorplan     6         core 2316.96 x 1546.02 um, from ``core_size``
global_place  62        WNS +0.443 ns (ideal clocks)
detail_place  14        WNS +0.419 ns
cts           45        WNS +0.302 ns (propagated clocks)
global_route  204       WNS -0.127 ns (router estimate), 0 overflow
detail_route  5,481     10 markers after 20 iterations, 5.575 m of wire
antenna       7         160 nets over the limit, reported
final         41        views and SPEF
gds           7         85 MB GDS
============= ========= ===============================================

From synthesis to GDS took 5,897 s (98 minutes). ``make signoff`` then took 2,022 s (34 minutes), of which sign-off's DRC took 1,921 s; with the build, ``make signoff`` from a clean checkout takes about 2 hours 12 minutes at 12 threads.

Global route put in 525 diodes and 468 jumpers over four rounds of ``repair_antennas -ratio_margin 30`` and ended with no violation by its own estimate. The router's markers after each of its 20 iterations were::

    33831 23491 23033 5943 2885 1779 1456 832 653 601 285 87 79 78 78 78 11 11 10 10

From the second iteration on they equal the 94b2f48 pass at 8 threads (``2026-12-22-first-full-pass.rst``). The 10 left are 8 shorts and 2 spacing markers on Metal2 and Metal3 in the gather and window region, between 4 pairs of nets: two pairs are a gather net and a window row clock, ``clknet_0_u_window_prev/g_row[0].row_clk`` and ``[4]``.

Whole sign-off run
------------------

``signoff run signoff/occ.toml -j 12 --out build/signoff/occ --record`` on the final database and GDS of 3258ec8::

    SIGNOFF FAIL occ (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_latency_cycles=16 bench_subblock_cycles=8 synth_cells=40603 die_area_um2=3.6662e+06 core_area_um2=3.5821e+06 cell_area_um2=9.8475e+05 wire_length_um=5.5754e+06 power_mw=60.338 period_ns=7.518 setup_slack_ns=-0.49863 hold_slack_ns=-0.10804 timed_endpoints=34579 exceptions=7 excepted_endpoints=3423 max_delays_ns=46

The run wrote ``runs/signoff.csv``. Both modes, ``func`` and ``shift``, were timed at the slow, typical and fast corners. Passed: lock, design, size, bench, structure, placement, grid, crossings, equiv, coverage, macros, parasitics, corners, gatesim, mutants, constrained, exceptions, sdc, power (60.3 mW on the workload, typical corner), rtl, ir (0.294% on VSS and 0.286% on VDD against 3%) and goals. The failures, each now a row in ``signoff/pending``::

    FAIL  routing      rules/Short/Metal2 6, rules/Short/Metal3 1, rules/Metal_Spacing/Metal2 2; shorts: 5
    FAIL  antenna      160 nets break an antenna rule: net7359 on Metal2 at output7360/A (ratio 854.53, at most 200.00) ...
    FAIL  drc          rule/M2.b: 2 at (1705.80, 894.47), (1705.80, 894.02)
    FAIL  lvs          shorts: the same 5 shorts
    FAIL  slack        setup/func/slow_1p08V_125C: -0.49863 ns, u_gather_prev_1/row_slot[2] to u_gather_prev_1/entry_vec[15]; 6 endpoints
                       hold, both modes, all corners: -0.108 ns worst, u_ingest/write_data[42] to u_fbuf_prev_2/u_sram/A_DIN[42]; 1 to 11 endpoints
    FAIL  clocks       slew/func/typ_1p20V_25C and shift: 173.87 ps (at most 150), u_fbuf_next_1/read_data[20]/CLK; 1 of 7426 pins
    FAIL  electrical   slew: 53 pins at slow, worst u_gather_prev_1/_3291_/A 3.545 ns (at most 2.507); 22 at typical and 20 at fast, worst the SRAM A_DIN[21] pins
                       capacitance: 10 pins at slow, worst u_loader_prev/gain8203/X 376.9 fF (at most 300); SRAM A_DOUT[21] 79.9 fF (at most 64) at typical
                       fanout: clkbuf_0_clk_fab/X 32 and clkbuf_0_u_candwin/window_clk/X 16 (at most 8), every corner

The setup misses and the worst slews come from one net, ``u_gather_prev_1/_0015_``: a sg13g2_nor3_2 at (1508, 718) um drives five pins up to (1920, 975) um, 365 fF at the slow corner. The two worst capacitance pins are alike: ``u_loader_prev/gain8203`` (sg13g2_buf_1) drives five mux inputs from x = 1334 to 2043 um, and ``u_ingest/_1850_`` (sg13g2_nor2_2) drives ``write_enable[7]`` 680 um south to the SRAM stack. Placement-stage repair did not buffer these nets, so its wire estimate falls well short of the routed wire here. The hold misses are SRAM data-in pins, whose library hold time is 0.39 ns at the fast corner. The fanout misses are two clock-tree root buffers: the tree's cluster size of 8 binds the leaves only.

With these rows in ``signoff/pending``, the whole run was repeated on the same build at commit 7a01681 (``signoff run signoff/occ.toml -j 12 --out build/signoff/occ``, 1,808 s) and read the same figures::

    SIGNOFF OPEN occ (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its record check compared 17 figures with ``runs/signoff.csv`` and passed. Mutants: 29 of 30 caught (96.7%), 20 of 20 in control. Coverage: 100% of 679 lines and 244 of 245 branches (not ``rtl/occ_rstsync.sv`` line 22).

The project's own checks in the first ``make signoff`` all passed on the final database:

- ``scripts/check_clocks.tcl``: clk_core insertion 2.395 ns at the slow corner (limit 2.7), skew 0.544, 0.501 and 0.474 ns at the slow, typical and fast corners (limit 0.6); clk_fab insertion 0.978 ns, skew 0.065 to 0.073 ns. Each clock gate's arrival is printed beside its flops (1.03 to 1.17 ns at the gate, 1.74 to 2.04 ns at its flops).
- ``scripts/check_floorplan.tcl``: utilization 45.21%, ratio 1.4987, east gap 512.18 um, pin edges and bit order, scan chains 911 x 8 and 136, all 9 checks passed.
- ``scripts/scan_shift.sh``: a 1,039-bit pattern shifted through all nine chains of the routed netlist with no mismatch.
- ``scripts/xcheck.sh``: ``ingest_ready``, ``res_valid``, ``res_data`` and ``fab_out`` known at every sampled edge after reset.

Antenna repair after routing
----------------------------

The antenna stage was to repair the routed wires and route again. The router does not keep routed wires when it is started again in a new session: on the flow's small gcd design an unchanged routed database gave 25 markers at the rerun's first iteration (its own route ended at 0). Within one session and with no other change, a second ``detailed_route`` on gcd started at 0 markers, even after the fill was taken out and put back. But in the 94b2f48 pass, where ``repair_antennas`` and the rerun followed the route in the same session, the rerun after 271 diodes began at 19,376 markers, so the repair itself sends the router back over much of the block; why was not looked into further. A round would cost about as long as the first route, so the antenna stage only checks and reports. Diodes placed by the flow's own script in the route stage's session, or fewer long nets left to repair after global route, are the candidates for the next pass.

A stricter copy of the kit's antenna deck (the sed recipe of the closing notes, which no longer counts a diode that only a higher metal joins) ran on the GDS of 3258ec8 in 12 minutes and marked 1,728 items: 360 gates on each of Metal4, Metal5, TopMetal1 and TopMetal2, 222 on Metal3 and 66 on Metal2. 56 of the 360 lie within 25 um of the die edge, at the pins. The others were not sorted further; the kit notes name SRAM pins, whose LEF carries no antenna values, as the usual cause. No diode has been put beside the SRAM pins. The command, run outside the repository::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=build/occ/final/occ.gds -rd topcell=occ -rd report=antenna.lyrdb

ECO trials on the routed database
---------------------------------

``flow/eco.tcl`` of commit ba52a22 started a new session on the routed database, took the wires off the nets to be mended, took the guides off all other nets so that the router would route only the changed nets, and ran ``detailed_route``. On gcd, with 5 chosen nets, 424 of its 430 routed nets were written unchanged in the DEF; the 6 that differed were 4 of the 5 chosen nets and the two clock nets, and 1 marker was left on a kept net.

- First trial: the 8 signal nets of the shorts, and a diode beside each of the 167 gate pins over the antenna limit (160 nets, legalized with all other cells locked). The router's markers went 6,058, 987, 744, 246, 183, 156, 155, 148, 148, 144, 138, 138, 138, and the run was stopped.
- Second trial: the 8 short nets alone. The markers went 224, 128, 120, 100, 99, 97, 97, 92, 92, 90, 90, 89, 89, 89, 89, 89, 136, 136, 136, 136; 129 of the 136 lay on nets that were not rerouted. Sign-off's routing check on the result (``--only routing,lvs,slack,electrical,clocks,antenna``) found 37 shorts, in the candidate window (around x = 835 to 1090 um), where the routed database had 5; setup (-0.502 ns), hold, slew and capacitance did not move, and 163 nets broke the antenna rule.

So the router also moves wires of nets that have no guides, and the ECO stage was taken out again. Hold buffers would have needed an incremental global route: in an earlier version of the script, with hold and design repair before the route, ``global_route -end_incremental`` had not ended after 13 minutes. The setup miss is not a side effect of the shorts, as the second trial shows: it is the sg13g2_nor3_2 ``u_gather_prev_1/_3234_`` driving 365 fF.

The flow's own final timing line (``TIMING final clk_core wns 1.248``) equals the figure of the same script run on the unrouted global-route database, so it does not read the extracted parasitics; sign-off's -0.499 ns is the figure that stands.

Global route trial
------------------

On commit 224b66a the closing notes' layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) were tried once more at global route. The congestion loop ran its 100 extra iterations with overflow left and then began to take the non-default rules off the clock nets, so the run was stopped. The flow keeps 0.35, 0.15, 0.15 and 0.05.
