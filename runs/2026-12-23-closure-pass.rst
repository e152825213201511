Closure pass
============

The flow of commits 3fe4144 to 5e5b6b4 (the changes of ``2026-12-23-global-route-trials.rst``, the routed database written before antennas, the ECO stage in make) was built with ``make gds`` into an empty build folder, placement stages at 6 threads and routing stages at 12 (``PLACE_CORES`` and ``ROUTE_CORES``). Two stages were rerun after a fault, as told below.

Stage times
-----------

============= ========= ====================================================================
Stage         Time (s)  Result
============= ========= ====================================================================
floorplan     11        as before
global_place  125       WNS +0.570 ns (ideal clocks), pins placed with the cells
detail_place  18        WNS +0.451 ns
cts           72        WNS +0.103 ns, 164 buffers on 105 nets over 1000 um, 669 hold buffers
global_route  501       0 overflow, WNS +0.053 ns before and +0.050 ns after repair, 107 hold buffers
detail_route  2,494     2 markers after 21 iterations, 5.881 m of wire, 191 nets over the antenna limit
antenna       75        routed WNS -0.839 ns from extraction with the corners' capacitance
eco           see below
============= ========= ====================================================================

Detailed routing took 42 minutes against 91 in the first pass, and its markers after each iteration were::

    38127 18589 17241 1792 422 192 117 78 63 63 23 21 21 3 3 3 2 2 2 2 2

against 43,792, 23,491, 23,033 and 5,943 in the first four iterations of 3258ec8. The 2 left are Metal2 spacing markers between ``u_gather_next_0/net9818`` and the window row clock ``clknet_1_0_1_u_window_next/g_row[3].row_clk``.

Antennas in the routing session
-------------------------------

The first build ran ``repair_antennas`` and ``detailed_route`` in the routing session after the route. Its first reroute iteration came back with 18,035 markers, about half of a fresh route, so a round would have cost another 40 minutes. It was stopped, the routed database is now written before any antenna work, and the 191 nets go to the ECO stage. Before that change the database had been written only at the end of the session, so the stop lost the route, and detailed routing ran a second time with the same result (the same marker counts at every iteration).

Routed timing
-------------

The antenna stage now extracts the routed wires and reads the SPEF with 12% more capacitance at the slow corner and 12% less at the fast, as sign-off times them. The routed slack was -0.839 ns, on the window-to-gather select paths of ``u_gather_next_0``::

    -0.839  14  u_addrgen/read_col_next[0]$_DFF_P_/Q -> u_gather_next_0/row_vec[83]$_DFF_P_/D
    -0.813  14  u_addrgen/read_col_next[5]$_DFF_P_/Q -> u_gather_next_1/row_vec[48]$_DFF_P_/D
    -0.420  20  u_seq/cand_target[2]$_DFF_PN0_/Q -> u_candwin/u_icg/u_gate/GATE

On the worst of them a ``sg13g2_nor2_2`` select driver sees 192 fF at 1.28 ns slew, two ``buf_2`` stages follow at 1 ns each, and three ``sg13g2_dlygate4sd3_1`` hold buffers of the tree stage sit on the shared tail, 0.63 ns each. The hold repair put them after the select, where they also delay the long path.

The first antenna stage wrote its database after extraction, which rewrites every wire and drops the router's patches. The ECO stage's router then stopped on non-orthogonal port wires (DRT-1010). The write now comes before the extraction.

ECO round on the routed base
----------------------------

The ECO stage (``flow/eco.tcl``) ran on ``antenna.odb`` with the router's report as ``ECO_MARKERS`` and took 3,755 s at 12 threads. It reads the extracted SPEF with the corners' capacitance, repairs design rules, setup with a 0.05 ns margin and hold with 0.03 ns, puts diodes on the 191 nets over the antenna limit, legalizes with every unchanged cell locked, takes the wires off every net whose pins or cells changed and off the nets of the 2 markers, and routes::

    cells added 678, resized 1, moved 1, removed 0
    nets routed again 815, removed 0
    nets kept 52595 of 54046, kept nets whose wires changed 1451
    router iterations 20, markers 0, antenna rounds 1 of 2, antenna nets 14 before and 0 after

    check        corner wns_before tns_before     ends  wns_after  tns_after     ends
    setup        slow       -0.839     -7.201       30     -0.763     -1.207        4
    setup        fast        2.518      0.000        0      2.515      0.000        0
    hold         slow       -0.046     -0.136        6      0.056      0.000        0
    hold         fast       -0.044     -0.269       28      0.020      0.000        0
    slew         all           106          -        -         17
    capacitance  all            21          -        -         18

The added cells are 249 hold buffers, 54 buffers of ``repair_design``, 11 setup buffers and 364 diodes. The router's markers were ``9737 1972 1692 339 177 155 35 31 31 0`` in the round's route (25 minutes) and ``1912 340 240 92 76 76 0`` in its one antenna round (31 minutes, 14 of them in one stubborn-tile pass), after which no net was over the limit. The antenna round, like the one in the routing stage, sent the router well beyond the 14 nets, so 1,451 kept nets had their wires changed.

Setup was repaired to +0.065 ns on the resizer's estimate, and the routed select nets then read -0.763 ns. The resizer estimates a changed net from its Steiner tree, and the rerouted select nets in the crowded gather region came out longer. This is the one setup miss left, on 4 endpoints.

Sign-off and own checks
-----------------------

``signoff run signoff/occ.toml -j 10 --out build/signoff/occ --record`` on this build, with the pending list of commit ab47ca0, took about 38 minutes (DRC 2,060 s)::

    SIGNOFF FAIL occ (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical
    figures: ... cell_area_um2=1.0195e+06 wire_length_um=5.8922e+06 power_mw=63.017 setup_slack_ns=-0.76332 hold_slack_ns=0.020234

Routing, antenna, DRC, LVS, hold, the clock-pin slew and the tree's fanout failed only on pending rows that no longer matched a failure, so those rows are gone. What fails is setup at the slow corner (-0.763 ns, 4 of 15,392 endpoints) and slew and capacitance: 17 pins over at the slow corner, led by the SRAM data inputs ``u_fbuf_cur_0/u_sram/A_DIN[10]`` and ``u_fbuf_cur_1/u_sram/A_DIN[10]`` at 1.249 ns against the SRAM's 0.595, and 18 pins over capacitance, led by ``gain10710/X`` at 386 fF. IR drop was 0.296% and power 63.0 mW. A repeat of the run with the renewed list was started and had not finished when this record was written.

The own checks on the final database and netlist (``make -k check-clocks check-final scan-shift xcheck check-antenna-strict``):

- ``scripts/check_clocks.tcl``: skew 0.399, 0.402 and 0.401 ns at slow, typical and fast, but insertion 2.825 ns at the slow corner against 2.7 (at ``u_fbuf_next_2/read_data[0]``), a miss. The tree builder's 100 um buffer distance puts chains of four ``buf_16`` on the trunks (``clkbuf_1_0_0`` to ``clkbuf_1_0_3``). The first pass, at 250 um, had 2.395 ns.
- ``scripts/check_floorplan.tcl``: utilization 46.05%, outline, macros, pins, the fabric band, scan chains and layers pass. The south-east region fails on two wire-length buffers of ``u_decide`` outside the quarter.
- Scan shift through all nine chains and the four-state reset simulation pass.
- The stricter antenna deck, in 13 minutes: 28 markers, the worst at a ratio of 200.4, none above 220 (1,728 on the GDS of 3258ec8, 1,282 of them above 220). Its first run wrote no report, because KLayout took the relative report path from the layout's folder, and the check failed as it should. The script now passes absolute paths.

Hand-off views
--------------

``make views check-views VIEWS_REVISION=base`` and then ``VIEWS_REVISION=eco`` ran on this build and on the ECO revision built from it (the revision's SDC folder was first taken from its database folder, where no SDC lies, and the target stopped with no rule for ``sdc/func.sdc``; commit 2236e9d points it at ``eco/``). Each revision's layout step took under 30 s, each SDC mode about 45 s and each corner's Liberty view about 20 s. Both ended::

    VIEWS READBACK PASS
    CHECK VIEWS PASS: 1116 arcs within 10 ps      (slow, typical and fast)

At the slow corner of the base the largest differences were -0.50 ps on ``fab_out`` clock-to-output and 0.01 ps on the setup and hold arcs. OpenSTA on the views' nominal SPEF read setup -0.319 ns (base) and -0.397 ns (ECO revision) in ``func``, against sign-off's -0.763 and -0.847 ns with the slow corner's capacitance (``doc/integration.rst``).

CI
--

``.ci/run`` passed in clean worktrees with an empty HOME on commits ab47ca0 and 2236e9d, each in about 12.5 minutes (``failed steps: none``, ``5 passed, 0 failed``).
