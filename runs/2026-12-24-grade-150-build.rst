150 MHz grade: build, closure and sign-off
==========================================

This run built the grade from its frozen RTL (commit 8ea9693) to GDS in both revisions and signed both off. ``make grade-gds`` ran into ``build/occ_150``, whose stamps all failed their hashes, so every stage ran. Placement stages ran at 6 threads and routing stages at 12. The build was restarted three times at a stage boundary, each time from the stages saved before it: at the first ECO round, so that make read the grade's ``ECO_SPEF_FIRST=1`` (commit 5d45c2f), and twice at the second round, for ``grade_150/eco_edits.tcl`` (commits 2d56b1c and 78e26fa). The flow files of the final second round and of the revision are those of commit 78e26fa.

Build
-----

=============== ======== ===================================================================
Stage           Time (s) Result
=============== ======== ===================================================================
synth           78       ABC at 6,666 ps
floorplan       14
global_place    318
detail_place    379      WNS -0.957 ns, one endpoint; 23 rebuffer cells removed in one chain
cts             152      WNS -0.997 ns, one endpoint; 24 rebuffer cells removed in two chains
global_route    734      0 overflow, WNS -0.865 ns after repair, TNS -5.186 ns
detail_route    2,626    0 markers after 20 iterations
antenna         92       routed WNS -0.679 ns (one endpoint), hold +0.017 ns, extracted
eco             1,733    375 added, 10 resized, 8 moved, 1 removed, 0 markers, WNS -0.679 ns
eco2            1,055    41 added, 7 resized, 4 moved, 2 removed, 0 markers, WNS +0.115 ns
final, gds      91       WNS +0.115 ns, hold +0.031 ns
ECO revision    545      round 437 s, 0 added, 50 moved, 166 nets routed, 0 markers
=============== ======== ===================================================================

Detailed routing took 44 minutes, against 76 for the release, and ended at 0 markers.

The one failing endpoint
------------------------

From the placement to the first ECO round a single endpoint failed, ``u_ingest/busy``, which predicts ``ingest_ready`` from each loader's ``read_enable_next``. On the routed wires it read::

    16  0.095  1.299  1.205  5.178 v u_loader_cur/_3596_/Y (sg13g2_nand3_1)
     1  0.022  0.447  0.577  5.755 ^ u_loader_cur/_3604_/Y (sg13g2_nand3_1)
     1  0.062  0.860  0.752  7.905 v u_ingest/_2142_/Y (sg13g2_nand3_1)
     1  0.020  0.330  0.460  8.364 ^ u_ingest/_2147_/Y (sg13g2_nand3_1)
                                 -0.679   slack (VIOLATED)

Two ``sg13g2_nand3_1`` drive routed nets of 95 and 62 fF, and the next gate takes their slow edges. The rebuffer chain removed at the placement had stood on this path, and the repairs after it left the two nets unbuffered. The first ECO round's ``repair_timing`` resized five cells and stopped (``RSZ-0062 Unable to repair all setup violations``). The second round, with the default repair, stopped with ``RSZ-0074 Failed to build tree from global routes`` for ``u_seq/cand_target[1]``.

The grade's second round therefore runs its own edits (``grade_150/eco_edits.tcl``). It repairs design rules as the default round does, gives every single-drive gate slower than 0.40 ns on a path under the 0.10 ns setup margin a ``sg13g2_buf_4`` beside it for its whole net, repairs setup by sizing alone and hold as before::

    ECO weak driver u_loader_cur/_3596_ (sg13g2_nand3_1) 1.203 ns, buffered
    ECO weak driver u_loader_cur/_3604_ (sg13g2_nand3_1) 0.552 ns, buffered
    ECO weak driver u_ingest/_2142_ (sg13g2_nand3_1) 0.748 ns, buffered
    ECO weak driver u_ingest/_2147_ (sg13g2_nand3_1) 0.449 ns, buffered
    TIMING eco2 clk_core wns 0.115 tns 0.000 endpoints 22720

Clock-pin slew
--------------

The first sign-off of that layout failed its clocks check on four register clock pins::

    fail slew/func/typ_1p20V_25C: 267.94 ps (at most 150), u_fbuf_next_2/read_data[7]$_DFF_P_/CLK; 4 of 7508 pins over

The tree builder had hung five read registers of ``u_fbuf_next_2`` directly on upper-level nets (``clknet_7_0__leaf_clk_core_regs`` and two more), 330 to 520 um from their buffers, where a leaf cluster spans about 60 um. Every other check of that sign-off passed, apart from DRC, which was stopped with the run. The second round now also gives every register clock pin over 300 um from its clock net's driver a ``sg13g2_buf_8`` beside it, and the round was run again from the first round's database.

The round added six clock buffers (five at ``u_fbuf_next_2`` and one at ``u_fbuf_prev_2``) with the four weak-gate buffers, and its setup and hold figures came out as before::

    ECO clock pins farther than 300.0 um from their buffer: 6 buffers
    ECO weak drivers on 1 paths under the setup margin: 4 buffers
    cells added 41, resized 7, moved 4, removed 2
    router iterations 20, markers 0, antenna rounds 1 of 2, antenna nets 2 before and 0 after
    TIMING eco2 clk_core wns 0.115 tns 0.000 endpoints 22720
    TIMING eco2 hold wns 0.031

============================ ========= ========= ======= ===========
Database                     WNS (ns)  TNS (ns)  Hold    Timing
============================ ========= ========= ======= ===========
placed                       -0.957    -0.957    -0.017  ideal clocks
tree                         -0.997    -0.997    +0.043  placement
global route, repaired       -0.865    -5.186    +0.013  router
routed                       -0.679    -0.679    +0.017  extracted
first ECO round              -0.679    -0.679    +0.031  extracted
second ECO round, final      +0.115    0         +0.031  extracted
sign-off                     +0.118    0         +0.031  sign-off
============================ ========= ========= ======= ===========

Nets that the router changed
----------------------------

Each round's nets report gives every kept net whose wires changed a cause. The router rewrote wires near the round's new cells and along the guides of the nets it was given::

    nets changed not given 746: same boxes 24, marker 0, near cell 436, given guide 280, near given 5, unknown 1 (within 10.0 um)
    nets changed not given 101: same boxes 2, marker 0, near cell 15, given guide 64, near given 3, unknown 17 (within 10.0 um)

The revision's round holds every kept wire::

    nets given 166: over_cell 66, pins 100, wires unchanged 2
    nets changed not given 0: same boxes 0, marker 0, near cell 0, given guide 0, near given 0, unknown 0 (within 10.0 um)

Sign-off
--------

``make signoff-base GRADE=150 SIGNOFF_ARGS=--record`` ran at commit 78e26fa and ``make signoff-eco GRADE=150 SIGNOFF_ARGS=--record NUM_CORES=6`` at commit 257f5e6, side by side with ``make views check-views GRADE=150`` for the base::

    figures: ... power_mw=69.088 period_ns=6.666 setup_slack_ns=0.11762 hold_slack_ns=0.031258 ... frames_per_second=144.69
    SIGNOFF PASS occ_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2740 s

    PASS  frozen       6 of 6 items passed, 252 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... setup_slack_ns=0.11762 hold_slack_ns=0.031263 ... frames_per_second=144.69 eco_cells=50
    SIGNOFF PASS occ_150_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of both revisions::

    CLOCK clk_core slow sinks  7388  insertion 2.456 ns ... skew 0.420 ns
    utilization 45.44% (cells 990007 um2, macros 637649 um2, core 2316.96 x 1546.02 um), ratio 1.4987
    PASS scan_shift: 9 chains shift from scan_in to scan_out on build/occ_150/final/occ.v
    PASS xcheck: ingest_ready, res_valid, res_data and fab_out known at every sampled edge on build/occ_150/final/occ.v
    CHECK VIEWS PASS: 1116 arcs within 10 ps
    eco-check-wires: 0 kept nets with changed wires in build/occ_150_eco/reports/antenna.nets.txt
    CHECK ECO PINS PASS
    slow_1p08V_125C  req_strobe    1.319    0.448
    fast_1p32V_m40C  req_strobe    1.950    0.138
    PASS port_slack: request and result ports meet the revision's budgets at every corner
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out

Both parts ended with the five-frame picture on their final netlists (``PASS picture: 5 frame(s) on build/occ_150/final/occ.v`` and the same for ``build/occ_150_eco``, 4 centre index wraps, latency 16) and with ``exit 0``. The stricter antenna deck read 50 markers on the base's GDS, none above a ratio of 220, which the check allows (the release read none). The ECO revision's views passed ``make check-views`` as well.

The request path of the ECO revision, at its 4.1 ns budget, went from -0.746 ns at 6.666 ns on the release layout (census) to +1.319 ns, with hold at the fast corner at +0.138 ns against a 0.0 ns minimum input delay. Power on the workload at the typical corner is 69.1 mW at 6.666 ns, against 60.4 mW for the release at 7.518 ns. The grade's grid gives the same feed points as ``signoff/occ.power.toml`` (``scripts/power_sources.tcl`` on the grade's database, compared with the committed file).

The port budget check (``eco/port_budgets.tcl``) was seen to fail on ``tests/cases/port_budgets/func.sdc``, a revision SDC with the base's 3.4 and 3.0 ns::

    FAIL port_budgets: req_strobe rise input delay 3.400 ns is below the revision's 4.1 ns
    FAIL port_budgets: res_valid rise output delay 3.000 ns is below the revision's 3.9 ns
    FAIL port_budgets: 100 of 100 port delays in tests/cases/port_budgets/func.sdc are below the revision's budgets

Release 1.0.1 on its build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's work changed the SDC, flow scripts and cases that every release stage hashes, so the release's stamps no longer match and a ``make signoff`` would rebuild it from synthesis. That rebuild was not run. With the new files, between commits 8ea9693 and 5985388, ``signoff run signoff/occ.toml --release -j 4`` and the same for ``occ_eco`` ran on the dc35e34 release build copied into ``build/occ`` and ``build/occ_eco``::

    figures: ... setup_slack_ns=0.23968 hold_slack_ns=0.036816 ...
    SIGNOFF PASS occ: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.057856 hold_slack_ns=0.036816 ... eco_cells=51
    SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed against the release's rows, and those rows of ``runs/signoff.csv`` are unchanged.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- One ``make signoff-150`` from a clean checkout. The parts ran one by one on this build, and the first sign-off of the layout before the clock-pin fix was stopped after every check but DRC had run.
- The release's ``make signoff`` rebuild, above.
