ECO stage and the ECO revision
==============================

``flow/eco.tcl`` is a round of repairs on a routed database, run as a stage of make. It reads the database and its constraints from the environment (``ECO_INPUT_DB``, ``ECO_OUTPUT_DB``, ``ECO_SDC``), so it serves the base flow after the antenna stage as well as the ECO revision, which starts from the base's final database. Both runs below started from copies of the routed databases of the 3258ec8 build (``build/occ/antenna.odb`` and its router report ``build/occ/reports/route_drc.rpt``).

The round
---------

The round works as follows:

- The database is extracted with the kit's rules (``IHP_rcx_patterns.rules``) in a session of its own, because extraction rewrites every wire of the block and drops the router's patches. The SPEF is read at the slow and fast corners.
- Fill is removed, the incremental global route is opened, and the edits run. By default these are ``repair_design``, ``repair_timing -setup`` with a 0.10 ns margin and ``repair_timing -hold`` with a 0.03 ns margin. ``ECO_EDITS`` names a Tcl file that runs in their place.
- Every unchanged cell is locked for ``detailed_placement`` and placed again after it.
- Each net whose pins, cells or cell places changed loses its wire, as does each signal net named by ``ECO_MARKERS`` (a router report). The incremental global route is closed and ``detailed_route`` routes the nets without wires.
- Antenna repair and a reroute follow while ``check_antennas`` fails, for at most ``ECO_ANTENNA_ROUNDS`` rounds (2 by default). Fill goes back in and the database is written.
- The written database is extracted again in its own session, and the report compares slack before and after, lists the cells added, resized, moved and removed and the nets routed again, and names every other net whose wire changed (``kept_changed``).

Three findings from the trials set the round's details:

- Once the SPEF was read, ``repair_design`` stopped on a net whose guides miss a pin (RSZ-0074) while the resizer took its parasitics from the global route. The resizer therefore estimates changed nets from Steiner trees, and untouched nets keep the extracted parasitics.
- The resizer counts antenna diodes as loads, and sign-off does not. On the base 174 nets exceed the fanout limit of 8 only through their diodes, and ``repair_design`` put 217 buffers on them. These nets are now held with dont-touch while ``repair_design`` runs.
- ``global_route -end_incremental`` took 12 minutes in its default 50 congestion rounds. The round now uses 3 rounds and ``-allow_congestion``, and the closing route took seconds.

In its first three passes (0 to 2) the router takes up only the nets without wires. From pass 3 on it repairs its markers, and there it may reroute nets beside them. Nets that the router changed without being asked are counted from a per-net record of the wire's path, points and vias, taken before and after. ``make eco-check-wires`` fails when there are any. On ORFS's gcd (routed, 430 nets) an empty edit file left 4 such nets, because the router found 24 markers on the unchanged database and repaired them in pass 3. A bad input that destroyed the wire of ``_011_`` gave 5, with ``_011_`` named, and the check failed on both.

Round on the routed base
------------------------

The first trial ran the default round on ``antenna.odb`` of 3258ec8 with the router's report as ``ECO_MARKERS``. It added 354 cells (217 of them fanout buffers on diode nets and 121 hold buffers) and handed 677 nets to the router. The global route then took 12 minutes. The detailed router's markers after passes 0 to 3 were 14,030, 2,945, 2,580 and 873, and the run was stopped. The second and third changes above come from this trial.

The round as it stands then ran on the same database, at 4 threads, with the router bounded to passes 0 and 1 (``ECO_ROUTE_ITERATIONS=1``) and no antenna round, so that it fitted beside the revision's build. It took 732 s, 62 s of them for reading and extraction, and peaked at 5.1 GB. Its build folder was a copy of the 3258ec8 build's ``build/occ`` (``...`` below)::

    BUILD_DIR=... ECO_INPUT_DB=.../antenna.odb ECO_OUTPUT_DB=.../eco.odb \
      ECO_SDC=constraints/occ.sdc ECO_MARKERS=.../route_drc.rpt ECO_ROUTE_ITERATIONS=1 ECO_ANTENNA_ROUNDS=0 \
      openroad -no_init -threads 4 -exit flow/eco.tcl

================================ ============ ============
Figure                           Before       After
================================ ============ ============
Setup WNS, slow (ns)             -0.016       -0.117
Setup WNS, fast (ns)             +2.371       +2.371
Hold WNS, slow (ns)              -0.149       +0.083
Hold WNS, fast (ns)              -0.083       -0.026
Hold endpoints failing, fast     26           4
Slew violations                  43           40
Capacitance violations           6            5
Router markers                   10           298
Antenna nets                     160          165
================================ ============ ============

The slack is the round's own, from the kit's rules at nominal RC and under ``constraints/occ.sdc`` in its flow mode. Sign-off reads -0.499 ns at the slow corner on the same base, with 1.12 times the capacitance, so the nominal figures do not show that miss. The antenna count before is sign-off's on the base, and the round's own check after its route found 165. The worst setup endpoint after the round, ``u_ingest/busy``, lost 0.1 ns. The round added 85 cells (75 hold buffers, 7 setup rebuffers and 3 buffers of ``repair_design``), moved none, and handed 180 nets to the router: 85 new, 87 with changed pins and the 8 signal nets of the base's shorts. One kept net, ``write_data[37]``, had its wire changed even so. With two router passes 298 markers were left (183 shorts, 115 spacing), so this database is not usable. It shows the round's figures, and a full route needs the 20 passes of ``route_iterations``.

Revision
--------

The request and result pins move to the east half of the south edge, 40 um west of ``fab_out`` (``eco/pins.tcl``, pin map in ``interface.rst``). The budgets are 4.1 ns on ``req_strobe`` and 3.9 ns on ``res_valid`` and ``res_data`` in ``func``. ``eco/make_sdc.py`` writes them into ``eco/occ_eco.sdc``, and ``shift`` keeps 12 ns. Each port's buffer (``input7343`` and the ``output`` buffers, all at the east edge) moves beside its new pin and joins the decision fence, which covers the core there. The usual repairs then run (``eco/edits.tcl``). The clock tree, the SRAMs and the feedthrough flops are not edited.

The build was ``make -f Makefile -f eco/eco.mk eco-route eco-final eco-gds`` at commit aacafa0, in a worktree whose ``build/`` held a copy of the base's final database and synthesized netlist. It ran at 4 threads with ``ECO_ROUTE_ITERATIONS=4`` and ``ECO_ANTENNA_ROUNDS=0``, because the machine's load made a router pass take 5 to 16 minutes. Two earlier builds were stopped: one with 20 passes allowed, in pass 3, and one with 12, after pass 6, with 72 markers since pass 4. The second ran at 6 threads, the Makefile's stage thread count, before the fragment's command line set 4.

================= ========= =========================================================
Step              Time (s)  Result
================= ========= =========================================================
eco               1,518     85 cells added, 50 moved, 272 nets routed, 72 markers
final             89        views and SPEF
gds               9         85 MB GDS
================= ========= =========================================================

Inside the eco stage, reading and extraction took 56 s, the edits and legalization about 1 minute, the closing global route seconds, and the detailed route, with its 5 minutes of pin access, about 21 minutes.

The round's report (``build/occ_eco/reports/antenna.txt``)::

    instances before the round, fill excluded: 54017 (BLOCK, 9, CORE, 53483, CORE_ANTENNACELL, 525)
    cells added 85, resized 0, moved 50, removed 0
    nets routed again 272, removed 0
    nets kept 53083 of 53279, kept nets whose wires changed 196
    router iterations 4, markers 72, antenna rounds 0 of 0, antenna nets 160 before and 160 after

    check        corner wns_before tns_before     ends  wns_after  tns_after     ends
    setup        slow       -0.016     -0.016        1     -0.115     -0.115        1
    setup        fast        1.995      0.000        0      1.980      0.000        0
    hold         slow       -0.149     -0.171        2      0.084      0.000        0
    hold         fast       -0.083     -0.296       26     -0.026     -0.041        4
    slew         all            43          -        -         40
    capacitance  all             6          -        -          5

The slack is the round's own, from the kit's rules at nominal RC, under ``eco/occ_eco.sdc`` with the flow's free test inputs. "Before" is the base with the revision's budgets and the pins in their old place.

By name, the 85 added cells are 75 hold buffers (the resizer's summary counts 69), 7 setup rebuffers and 3 buffers of ``repair_design`` (two ``wire`` and one ``max_cap``). The 50 moved cells are the port buffers. The largest legalization move was 82 um. Added and moved cells come to 135, 0.25% of the base's 54,008 standard-cell instances (53,483 logic and clock cells and 525 antenna diodes, with fill excluded, as the flow places no taps). The bound is 3% (1,620).

Of the 272 nets routed, 85 are new and 187 changed pins. Another 196 nets that the round kept had their wires changed by the router's repair passes, 0.37% of the kept nets. 38 of them are feedthrough input nets (``fab_in`` buffers to the flops), beside hold buffers that went onto that band. The others lie in the gather, window and decision units. ``make eco-check-wires`` fails on them, and this stands as a miss.

The router left 72 markers (44 shorts, 28 spacing), against 10 on the base. The 160 antenna nets of the base were not repaired, because the antenna rounds were off in this build.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/occ_eco.toml --only placement,routing,frozen,timing,goals -j 1`` ran on this build at commit 6d2f593 in 1,250 s. Lock passed in a run of its own from the project's root. The verdict was SIGNOFF FAIL: placement, parasitics, corners, constrained, exceptions and sdc passed, and frozen, routing, slack, clocks, electrical and goals failed::

    FAIL  routing      23 shorts; Metal2 to Metal5 shorts 12, 18, 5, 6 and spacing 5, 2, 1, 1
    FAIL  slack        setup/func/slow_1p08V_125C: -0.56215 ns, u_seq/proj_target[2] to u_ingest/busy; 6 of 15392 endpoints
                       hold/func/fast_1p32V_m40C: -0.051691 ns, u_ingest/write_data[33] to u_fbuf_prev_0/u_sram/A_DIN[33]; 5 endpoints
    FAIL  clocks       slew/func/typ_1p20V_25C: 173.87 ps at u_fbuf_next_1/read_data[20]/CLK, as on the base
    FAIL  electrical   slew: 50 pins at slow (u_gather_prev_1/_3291_/A, 3.548 ns); capacitance: 10 pins at slow; fanout: the two root buffers
    FAIL  frozen       85 frozen.except names that match no change
    ERROR goals        bench_subblock_cycles, bench_latency_cycles: not measured, since the bench was not run
    figures: ... setup_slack_ns=-0.56215 hold_slack_ns=-0.051722 eco_cells=135

Frozen kept ports, logic, clock tree, outline and placement. It failed on the except list alone, which also named the 85 added cells, and an added cell is no change to the start. ``eco/frozen_except.py`` now lists the 50 moved cells only. The ``eco_cells`` goal (``cells_added + cells_moved``, at most 1,620) passed at 135.

With that list, ``--only frozen,goals`` on the same build passed frozen, 6 of 6 items in 65 s, and the goal again. Sign-off's figures there were cells_added 85, cells_moved 50, cells_resized 0, cells_removed 0 and nets_rerouted 480. That count exceeds the round's 272 routed nets by about the 196 kept nets whose wires the router changed. The bench goals of the limits file have no figure in an ``--only`` run, so goals ends in ERROR there.

The base's entries for ``req_*`` and ``res_*`` come first in the configuration, through the included limits file, so they bind first for ``input_ns`` and ``output_ns``. The SDC that sign-off read carries 4.1 ns on ``req_strobe`` and 3.9 ns on the result ports (``timing/func/*/audit.sdc``), and its sdc check passed with no tighter entry left unmatched. No run with a lower budget was made to show which entry the check applies.

Port slack, from ``eco/port_slack.tcl`` on the revision's final database with the SPEF that ``flow/final.tcl`` wrote for each corner (the kit's rules, capacitance scaled for the slow and fast corners):

================= ============ ============ =========== ==========
Corner            req_strobe   req_strobe   res_*       res_*
                  setup (ns)   hold (ns)    setup (ns)  hold (ns)
================= ============ ============ =========== ==========
slow_1p08V_125C   +0.140       +1.238       +2.730      +0.398
typ_1p20V_25C     +1.354       +0.726       +3.007      +0.218
fast_1p32V_m40C   +2.044       +0.439       +3.145      +0.132
================= ============ ============ =========== ==========

The same script on sign-off's database and SPEF could not annotate the clock-tree nets (STA-1648 on escaped instance names), so its figures are not used. ``scripts/check_clocks.tcl`` on the revision's final database passed, with the same figures as the base: insertion 2.395 ns at the slow corner, skew 0.544, 0.501 and 0.474 ns. ``make eco-check-wires`` fails on the 196 kept nets with changed wires.

What was not run or stays open
------------------------------

- The round's repairs read the kit's rules at nominal RC, while sign-off's slow corner takes 1.12 times the capacitance. Setup at the slow corner reads -0.115 ns in the round and -0.562 ns at sign-off. The nor3 net of the base (``u_gather_prev_1/_3291_/A`` at 3.548 ns slew) was not buffered. A round that reads the corners' capacitance, as ``flow/final.tcl`` now writes it, is the next step.
- The revision's routing is worse than the base's: 23 shorts against 5, after 5 router passes. With 12 passes allowed, an earlier build stood at 72 markers from pass 4 to pass 6 when it was stopped. 196 kept nets changed, 38 of them in the feedthrough band, where hold repair put buffers on ``fab_in`` paths.
- No antenna round ran in either build (``ECO_ANTENNA_ROUNDS=0``), and the 160 antenna nets of the base stand. The same-session reroute after ``repair_antennas`` was not tried on the full design.
- The base round ran only 2 router passes and left 298 markers. The full round on the base (20 passes, 2 antenna rounds) was not run.
- On gcd, ``repair_timing -setup`` stopped with RSZ-0074 when it rebuffered along the global route's trees. The round was not rerun there with a different move sequence.
- ``sta::max_fanout_violation_count`` crashed (signal 11), so the round's report has no fanout count.
- Drc, lvs, antenna, power, ir and the function and logic groups other than frozen were not run on the revision.

Revision on the closure base
----------------------------

``make eco-gds`` then built the revision from the final database of the closure pass (flow of commit 5e5b6b4, ``2026-12-23-closure-pass.rst``), with the round's defaults (20 router passes, at most 2 antenna rounds) at 12 threads. The eco stage took 1,020 s, final 71 s and the GDS 8 s::

    instances before the round, fill excluded: 56346 (BLOCK, 9, CORE, 54962, CORE_ANTENNACELL, 1375)
    cells added 27, resized 1, moved 50, removed 1
    nets routed again 155, removed 1
    nets kept 54604 of 54730, kept nets whose wires changed 126
    router iterations 20, markers 0, antenna rounds 1 of 2, antenna nets 1 before and 0 after

    check        corner wns_before tns_before     ends  wns_after  tns_after     ends
    setup        slow       -0.763     -1.648       13     -0.847     -0.947        2
    hold         fast        0.020      0.000        0      0.028      0.000        0
    slew         all            17          -        -          6
    capacitance  all            18          -        -         18

The router's markers were ``676 220 213 17 11 11 0`` and, in the antenna round for one net, ``35 0``. Added and moved cells come to 77, 0.14% of the base's standard-cell instances, against the 3% bound. ``eco/frozen_except.py`` rewrote the except list from this round's cell report (51 cells). The setup miss at the slow corner is the base's, on the window-to-gather select paths, and the revision's ports meet their budgets at every corner (``eco/port_slack.tcl`` on the revision's final database with the SPEF of ``flow/final.tcl``):

================= ============ ============ =========== ==========
Corner            req_strobe   req_strobe   res_*       res_*
                  setup (ns)   hold (ns)    setup (ns)  hold (ns)
================= ============ ============ =========== ==========
slow_1p08V_125C   +0.343       +0.869       +2.729      +0.358
typ_1p20V_25C     +1.467       +0.518       +2.992      +0.209
fast_1p32V_m40C   +2.104       +0.306       +3.132      +0.129
================= ============ ============ =========== ==========

The sign-off run on this build (``make eco-signoff``) read the goal's earlier bound of 1,620 cells, 3% of the first base's 54,008 instances. The bound now follows the closure base, 3% of 56,337 or 1,690; the round's 77 cells pass both.

``make eco-signoff`` on this build ran sign-off in about 33 minutes (DRC 1,907 s)::

    SIGNOFF FAIL occ_eco (not signed off): 26 passed; failed: routing, slack, clocks, electrical, record
    figures: ... cell_area_um2=1.02e+06 power_mw=63.013 setup_slack_ns=-0.84733 hold_slack_ns=0.02821

Frozen (6 of 6, with the 51 cells of the except list), goals (with the cell bound), DRC, LVS, antenna, hold and IR pass. Routing, clocks and part of electrical failed only on pending rows of the earlier build, which are now replaced. What fails is setup at the slow corner (-0.847 ns, 2 endpoints, the base's select paths), slew on 6 pins and capacitance on 18 at the slow corner, and the record check, because ``runs/signoff.csv`` has no row for ``occ_eco`` and the run was made without ``--record``. Its own checks fail as listed: ``make eco-check-wires`` on 126 kept nets, and ``scripts/check_clocks.tcl`` on the frozen tree's insertion delay of 2.825 ns.
