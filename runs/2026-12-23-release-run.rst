Release run
===========

This is the run that signs off both revisions. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit dc35e34 into an empty build folder, with placement stages at 6 threads, routing stages at 12 and each sign-off at 8 cores. It rebuilt the base from the RTL to GDS, built the ECO revision from the base's final database, and ran both sign-offs, the own checks of both and the views of both. The flow files are those of e15e9d9, and the commits after it change only documents. An earlier start of the same command on e15e9d9 was cut off by a machine restart while it was in the sign-off parts, and its build folder was lost.

Build
-----

=============== ======== ================================================================
Stage           Time (s) Result
=============== ======== ================================================================
synth           56       40,603 cells
floorplan       11
global_place    200
detail_place    32
cts             91       WNS +0.007 ns
global_route    614      0 overflow, WNS -0.734 ns before and -0.134 ns after repair
detail_route    4,542    4 markers after 21 iterations
antenna         84       routed WNS +0.253 ns, extracted
eco             2,413    6 macro pins over a limit, 459 added, 6 resized, 6 moved, 0 markers
eco2            1,725    37 added, 0 markers, antenna nets 1 before and 0 after
final           82       0 macro pins over a limit
ECO revision    449      round, then 94 s for the final stage and 9 s for the GDS
=============== ======== ================================================================

Detailed routing took ``39571 18976 17822 3188 1497 552 175 106 47 45 19 19 8 8 4 4 4 4 4 4 4`` markers, the same sequence as the estimate pass, and the two ECO rounds gave the same reports as the rebuilt rounds of ``2026-12-23-macro-pins-and-held-route.rst``::

    cells added 459, resized 6, moved 6, removed 0
    nets kept 52826 of 53898, kept nets whose wires changed 1072
    router iterations 20, markers 0, antenna rounds 0 of 0, antenna nets 19 before and 19 after

    cells added 37, resized 0, moved 0, removed 0
    nets kept 53911 of 54125, kept nets whose wires changed 214
    setup        slow        0.227      0.000        0      0.240      0.000        0
    hold         fast        0.013      0.000        0      0.037      0.000        0

The ECO revision's round, with the held route::

    instances before the round, fill excluded: 55629 (BLOCK, 9, CORE, 54276, CORE_ANTENNACELL, 1344)
    cells added 2, resized 0, moved 50, removed 0
    nets routed again 152, removed 0
    nets kept 54004 of 54004, kept nets whose wires changed 0
    router iterations 20, markers 0, antenna rounds 0 of 2, antenna nets 0 before and 0 after

Of the 152 nets, 101 had changed pins, 1 is new and 50 were released because their wires lay over a moved cell.

Sign-off
--------

Both sign-offs passed every check::

    PASS  slack        39 of 39 items passed, 163 s
    PASS  electrical   19 of 19 items passed, 157 s
    PASS  drc          3 of 3 items passed, 2904 s
    figures: ... power_mw=60.353 period_ns=7.518 setup_slack_ns=0.23968 hold_slack_ns=0.036816 ...
    SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 238 s
    PASS  drc          3 of 3 items passed, 2890 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... setup_slack_ns=0.057856 hold_slack_ns=0.036816 ... eco_cells=51
    SIGNOFF PASS occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst SRAM output now reads 54 fF against its 64 fF limit (``u_fbuf_prev_1/u_sram/A_DOUT[13]``), and the worst SRAM input slew 0.541 ns against 0.595 ns. The revision's worst setup path is the 4.1 ns budget's, from ``req_strobe`` to ``u_seq/col[1]``, at +0.058 ns. Sign-off's frozen check counts 1 cell added and 50 moved, and 148 nets rerouted. The round counts 2 added, an antenna diode (``ANTENNA_814``) and a buffer (``wire13986``), and 152 nets, and the two counts were not reconciled further.

Own checks
----------

================================ ============================================================ ======
Check                            Result                                                       Status
================================ ============================================================ ======
``check_clocks.tcl``, both       clk_core slow insertion 2.433 ns, skew 0.421 / 0.358 /       pass
                                 0.332 ns; clk_fab skew 0.020 ns
``check_floorplan.tcl``, base    9 passed: utilization 45.77%, ratio 1.4987, south-east      pass
                                 quarter 65.0% free with 1,529 decision cells
stricter antenna deck, base      0 markers, 0 above a ratio of 220                            pass
scan shift, both                 9 chains, 7,424 flops, 1,039-bit pattern, 0 mismatches       pass
four-state reset, both           400 core and 478 fabric edges, 0 unknown outputs sampled     pass
``frozen_except.py --check``     50 cells, as committed                                       pass
``eco-check-wires``              0 kept nets with changed wires                               pass
``eco-check-pins``               50 pins on the east half of the south edge in order, clear  pass
                                 of ``fab_out``, other ports and outline as the base
``eco-port-slack``               see below                                                    pass
``check-views``, both            1,116 arcs within 10 ps at each corner                       pass
================================ ============================================================ ======

The revision's port slack, one corner a session, from the round's SPEF:

================ =========== ======== ========
Corner           Ports       Setup    Hold
================ =========== ======== ========
slow_1p08V_125C  req_strobe  0.032    1.249
slow_1p08V_125C  res_*       2.761    0.371
typ_1p20V_25C    req_strobe  1.321    0.709
typ_1p20V_25C    res_*       2.989    0.237
fast_1p32V_m40C  req_strobe  2.023    0.431
fast_1p32V_m40C  res_*       3.136    0.146
================ =========== ======== ========

Sign-off reads ``req_strobe`` at +0.058, +1.311 and +2.018 ns. The 26 ps at the slow corner between the two were traced after the run (below).

Release
-------

On the release run's build, ``signoff run signoff/occ.toml --release -j 6 --out build/signoff/occ-release`` and the same for ``signoff/occ_eco.toml`` were started as each revision's sign-off in the run ended, beside the run's own checks::

    PASS  drc          3 of 3 items passed, 727 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 of both revisions is commit 351cb75, the commit that records this run of dc35e34.

After the run
-------------

The release run did not check the revision's utilization. ``scripts/check_eco_pins.tcl`` now also holds it within 2 points of 46%, counted as ``check_floorplan.tcl`` counts it, and ``make eco-check-pins`` on the run's build read::

    eco utilization 45.78%, base 45.77%
    PASS eco utilization: within 2.0 points of 46.0%
    CHECK ECO PINS PASS

A copy of the script with a target of 40% failed on the same database (exit 1). The change touches no stage's inputs, so the rest of the run stands.

The port script read its SDC before its SPEF. The SDC's ``at_mean_arrival clk_core`` picks the reference register of the port budgets from the clock arrivals known when it is read, so the script picked it on wires without parasitics, where sign-off reads its SPEF first. At the slow corner the script took ``u_window_prev/win_vec[1070]`` (clock arrival 1.9296 ns once the SPEF is loaded) and sign-off ``u_loader_next/stage_vec[25]`` (1.9038 ns), and these 25.8 ps are the whole gap. Data path and capture clock are the same to the last digit. The SPEF values, the capacitance scale (1.12, 1.0, 0.88), the standard-cell Liberty, the input driver and delay, and the path and endpoint were compared one at a time and are the same in both. The round's SPEF is extracted after fill (``Placed 162604 filler instances`` comes before ``Extract 54157 nets`` in the round's log), not before it as the README said.

``eco/port_slack.tcl`` now reads the scaled SPEF ahead of the SDC, and ``make eco-port-slack`` gives it the final stage's ``final/occ.spef``, the extraction of the database that it times (the same values as the round's). Run on this build with its own work folder, it read:

================ =========== ============= ============= ==============
Corner           Ports       SDC first     SPEF first    Sign-off
================ =========== ============= ============= ==============
slow_1p08V_125C  req_strobe  +0.0321       +0.0579       +0.057856
slow_1p08V_125C  res_*       +2.7609       +2.7352       +2.735151
typ_1p20V_25C    req_strobe  +1.3215       +1.3108       +1.310805
typ_1p20V_25C    res_*       +2.9888       +2.9994       +2.999436
fast_1p32V_m40C  req_strobe  +2.0225       +2.0184       +2.018395
fast_1p32V_m40C  res_*       +3.1365       +3.1406       +3.140603
================ =========== ============= ============= ==============

Hold on the same ports also agrees with sign-off within 0.1 ps. The changed script still fails with no SPEF (``FAIL port_slack: PORT_SPEF is not set or names no file``) and on a SPEF copy with a 6 PF unit (``FAIL port_slack: 3 negative slacks``). The flow's ECO round and final stage also read the SDC before the SPEF, so their own port figures may carry the same choice of reference register. That was not traced, and sign-off does not read them.

Sign-off's frozen check counts 1 cell added where the round counts 2. The round's log names both::

    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.       wire13986, sg13g2_buf_8, on net13971
    [INFO GRT-0015] Inserted 1 diodes.                  ANTENNA_814, sg13g2_antennanp, on net7516

The cell that sign-off does not count is the antenna diode ``ANTENNA_814``. It is a physical-only cell (``CLASS CORE ANTENNACELL``) with one input pin and no output, so a comparison of the cells' connections has nothing of its own to match, and sign-off's electrical check also treats diodes apart (``note: antenna diodes count as capacitance, and not as fanout``). The check does count added buffers, since on the first ECO revision build the round added 85 buffers and no diode and sign-off gave ``cells_added 85``. Its placement figures count the diode, as ``placed_cells`` rises from 55,620 to 55,622 and the cell area by 29.03 um2 (the buffer's 23.59 and the diode's 5.44). The frozen report names no cell, so this is an inference from these reports. Sign-off's comparison code was not read, and the check was not run on a changed database. The nets reconcile exactly: the 148 nets with changed wires between the check's start and final DEF are sign-off's ``nets_rerouted``, and the round's 152 add the buffer's new net ``net13976`` and three nets released over a moved cell whose wires came back unchanged.

=============== ================ ================================================
Count           Round            Sign-off frozen
=============== ================ ================================================
Cells added     2                1 (``wire13986``, the diode left out)
Cells moved     50               50
Nets            152 routed       148 rerouted
Added and moved 52               51, against 1,668
=============== ================ ================================================

Not checked
-----------

The base's ECO rounds do not hold wires, and their router changed 1,072 and 214 nets that it was not given. No check binds them on the base, which has no frozen start. The four-state reset run leaves ``scan_out`` unknown in ``func`` and does not sample it.
