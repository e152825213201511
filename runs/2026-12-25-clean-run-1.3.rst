Clean run of release 1.3
========================

Release 1.3 is signed off by the two parts of ``make signoff``, each run alone from a clean clone of commit 51c92a0 into an empty build folder (``build/`` a link to an empty folder under /var/cache), with a copy of the locked limits and testbench beside the clone so that sign-off's ``lock`` check compares them. The 133 MHz part (``make signoff-spare-part SIGNOFF_ARGS=--record``) runs first and the grade's part (``make grade-signoff-spare-part SIGNOFF_ARGS=--record``) in a later session, from a second clone of the same commit. Each part rebuilds its grade's start layouts from synthesis, the two fixed layouts of release 1.2, and the two spare layouts, and then signs off the spare layouts side by side with their own checks, views and pictures. Placement stages run at 6 threads, routing stages at 12, the spare rounds at 4 and each sign-off at 4 cores, as in the stage-by-stage build.

The stage and sign-off inputs of 51c92a0 are those of 6c7fbc0, which built the stage-by-stage spare layouts: the commits between them change records, documents, the README and the picture step of ``eco/metal.mk``, which is not part of ``make signoff``.

133 MHz part
------------

The part ran alone from 2026-12-25T21:31:44Z and ended with status 0 at 2026-12-26T02:03:00Z, after 4 h 31 min. Nothing heavy ran beside it. The start check, the sign-offs and the own checks gave::

    part occ_spare start 2026-12-25T21:31:44Z
    build/occ_fix/final/occ.v: OK
    build/occ_eco_fix/final/occ.v: OK
    signoff part occ_spare: passed
    signoff part occ_eco_spare: passed
    SIGNOFF PASS occ_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    spare-check-wires: 0 kept nets with changed wires, 861 nets routed, in build/occ_spare/reports/spare.nets.txt
    spare-check-wires: 0 kept nets with changed wires, 65 nets routed, in build/occ_spare/reports/spare_antenna.nets.txt
    spare-check-wires: 0 kept nets with changed wires, 0 nets routed, in build/occ_spare/reports/spare_antenna2.nets.txt
    PASS spare_census: 71 clusters in 71 tiles with free rows, 1491 free and 0 used spares
    PASS fill_changes: every changed fill cell lies in a gap that holds a new cell
    PASS scan_shift: 9 chains shift from scan_in to scan_out on build/occ_spare/final/occ.v
    PASS xcheck: ingest_ready, res_valid, res_data and fab_out known at every sampled edge, 71 spare flops held at 0, on build/occ_spare/final/occ.v
    CHECK VIEWS PASS: 1116 arcs within 10 ps                  (each corner, each layout)
    picture_fix: 1491 new cells marked in build/occ_spare/routed.png
    PASS picture: 5 frame(s) on build/occ_spare/final/occ.v
    SIGNOFF PASS occ_eco_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    spare-check-wires: 0 kept nets with changed wires, 859 nets routed, in build/occ_eco_spare/reports/spare.nets.txt
    spare-check-wires: 0 kept nets with changed wires, 82 nets routed, in build/occ_eco_spare/reports/spare_antenna.nets.txt
    spare-check-wires: 0 kept nets with changed wires, 18 nets routed, in build/occ_eco_spare/reports/spare_antenna2.nets.txt
    PASS port_slack: request and result ports meet the revision's budgets at every corner
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out
    PASS picture: 5 frame(s) on build/occ_eco_spare/final/occ.v
    part occ_spare end 2026-12-26T02:03:00Z status 0

The two ``OK`` lines compare the fixed layouts' final netlists with release 1.2's checksums in ``runs/release-netlists.md5``. Sign-off's ``lock`` check passed in both runs (``0 of 5 locked files are missing or changed``). ``record`` is N/A under ``--record``, which writes the figures instead of comparing them, and ``git status`` in the clone was clean after the run, so every row of ``runs/signoff.csv`` came out unchanged. ``rebuilt``, ``levels`` and ``faults`` are N/A as before. The own checks further gave clock insertion 2.433 ns and skew 0.421 ns at the slow corner, utilization 46.39% and 46.37%, the stricter antenna deck 0 and 8 markers with none above a ratio of 220, the census's largest distance 357 to 387 um, the floorplan, clock target and pin map checks passing, and the checks' bad-input cases failing as they should (``PASS scan_shift_bypass fails`` and five more on the base).

Sign-off's figures equal those of the stage-by-stage build in 95 of 96 keys. The one that differs is the time of the RTL simulation (4.113 s against 4.290 s)::

    figures: ... power_mw=60.375 period_ns=7.518 setup_slack_ns=0.24979 hold_slack_ns=0.015151 ... eco_cells=1349
    figures: ... power_mw=60.368 period_ns=7.518 setup_slack_ns=0.077963 hold_slack_ns=0.014675 ... eco_cells=1349

Comparison with the stage-by-stage build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every final netlist of the part has the same md5 as the stage-by-stage build's, from the start layouts to the spare layouts, and ``strmcmp`` finds the two spare layouts' GDS equal (exit 0 and no message). The GDS files differ as bytes only in their header's time stamps. ``strmcmp`` was first seen failing on two layouts that differ (``occ_spare`` against ``occ_fix``: ``ERROR: Cell sg13g2_mux2_2 is not present in layout b, but in a``, exit 1).

================== ================================== ============
Layout             md5 of ``final/occ.v``             Stage build
================== ================================== ============
``occ``            8bdc971530c28a30550749f95206875c   same
``occ_fix``        8aa1ca394ec1d1046cbde49009400251   same
``occ_spare``      57af9243cbb521ca492d01431326e0ef   same
``occ_eco``        7c3a7a9022c4e0f2c93ba899498ef1f5   same
``occ_eco_fix``    350d7b7fe9e211a3d32120fd5c866589   same
``occ_eco_spare``  df59122863324a3404bdbc5d19f46fc2   same
================== ================================== ============

The layout picture of ``occ_spare`` with its spares marked is byte for byte ``doc/images/routed_spare.png``. The clean run's layouts are therefore the same as the stage-by-stage ones, and the README's figures for them stand.

Times
~~~~~

The start layouts took 1 h 52 min to the base's final database, the fixed and spare layouts of both revisions 1 h 34 min more, the two sign-offs side by side 37 min (DRC 2,211 s and 2,258 s, LVS 621 s and 1,017 s, gate simulation about 2,000 s each), and the own checks, views, layout pictures and five-frame pictures after them 28 min. The largest memory in use, sampled every 30 s, was 32.9 GB at 01:18, with both sign-offs in their DRC and IR steps.

=============== ================ ======== ========================================
Stage           Build            Time (s) Result
=============== ================ ======== ========================================
synth           occ              44
floorplan       occ              6
global_place    occ              106
detail_place    occ              18
cts             occ              58
global_route    occ              434
detail_route    occ              2,919
antenna         occ              61
eco             occ              1,845
eco2            occ              1,236
final           occ              65
fix_rtl, synth  occ_fix          43       late word patch on ``rtl/``
fix             occ_fix          436
fix_antenna     occ_fix          225
final           occ_fix          68
spare           occ_spare        996      1,491 spares, 861 nets routed
spare_antenna   occ_spare        485      65 nets routed
spare_antenna2  occ_spare        181      0 nets routed
final, gds      occ_spare        81
eco, final      occ_eco          348      ECO revision of the start
fix             occ_eco_fix      431
fix_antenna     occ_eco_fix      222
final           occ_eco_fix      68
spare           occ_eco_spare    912      1,491 spares, 859 nets routed
spare_antenna   occ_eco_spare    555      82 nets routed
spare_antenna2  occ_eco_spare    438      18 nets routed
final, gds      occ_eco_spare    82
=============== ================ ======== ========================================

Alone, the base's detailed route took 2,919 s against 5,700 s in the clean run of 8275a63, where the grade's part ran beside it. The part took 4 h 31 min, below the 5 to 6 h that we had estimated from that run.

Grade part
----------

The grade's part (``make grade-signoff-spare-part SIGNOFF_ARGS=--record``) runs in the next session from a second clean clone of 51c92a0, since it does not fit beside or after the 133 MHz part in one session. Until then the grade's spare layouts are signed off stage by stage only (``runs/2026-12-25-spare-round.rst``), and release 1.3 is not named.

CI
--

``.ci/run`` ran in a clean worktree of commit 6db09c2, which records this part, with an empty build folder and an empty HOME, after the part had ended (663 s)::

    === spef_coupling_cases
    PASS spef_coupling_cases (1 s)
    PASS spef_coupling_bad: exited 1
    PASS spef_coupling_good: exited 0
    ...
    failed steps: none
    22 passed, 0 failed

Trace of the later capture clock
--------------------------------

In the 133 MHz spare layouts the worst hold fell from +0.037 to +0.015 ns (fast corner, ``shift``, scan link from ``u_window_next/win_vec[421]`` to ``u_addrgen/read_col_next[3]``) because the capture clock arrives 33 ps later. The trace read the sign-off and flow SPEF of ``occ_fix``, ``occ_spare``, ``occ_eco_fix`` and ``occ_eco_spare`` from the stage-by-stage build, the round's own SPEF before and after each session and its nets reports, and dumped the trunk and every shape within 3 um of it from the final databases and from ``spare.odb`` and ``spare_antenna.odb`` of ``occ_spare``. No sign-off, timing or routing was run for it. The clean run's 133 MHz layouts are the same netlists and GDS (above), so the trace holds for them.

The trunk's wire, pins and loads are the same in start and result, 19 segments and 12 vias on Metal2 to Metal5 with the same two pins. Its capacitance rose by coupling alone (``scripts/spef_coupling.py``, sign-off SPEF, typical corner)::

                                    before     after    change
    total                              161.277   209.356   +48.079
    ground                             161.277   127.330   -33.947
    coupling                             0.000    82.026   +82.026

Sign-off extracts once and scales by corner (slow 1.12, fast 0.88), and the flow's SPEF gives the same figures. The 203 fF of the spare round's record is the fast-corner load in sign-off's hold report, pins included. There the stage of ``clkbuf_0_clk_core_regs`` grows from 0.127 to 0.170 ns::

    occ_fix    1  160.5554  0.0217  0.0516  0.0724 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
               2   79.8807  0.0257  0.1267  0.1991 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
    occ_spare  1  202.8649  0.0218  0.0571  0.0800 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
               2   85.8970  0.0280  0.1697  0.2497 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)

The coupling comes from 19 nets that the round routed again. Seventeen were routed in the spare session, 16 because their wires crossed a new spare and one new tie net (``spare_x07y03_low``). Two were routed in the antenna session (``u_gather_prev_0/net9558`` for a diode, ``u_window_prev/net12280`` over a cell). The second antenna session changed none of them in ``occ_spare``. They now run on the Metal3 tracks on either side of the trunk at y 731.22 um, 0.22 um from it edge to edge, for 840 um in all. In ``occ_fix`` no wire on the trunk's layer comes nearer than 0.64 um.

============================ ============ ============ ============================
Neighbour (largest five)     Before (fF)  After (fF)   Run beside the trunk
============================ ============ ============ ============================
``u_gather_prev_1/net8679``  none         17.372       177.8 um, Metal3
``u_gather_prev_0/net9558``  none         11.710       88.0 + 31.9 um, Metal3
``u_gather_prev_0/net9478``  none         10.291       101.0 um, Metal3
``u_window_prev/net12183``   0.000        8.336        84.2 um, Metal3
``u_addrgen/net12495``       none         7.610        49.2 + 28.2 um, Metal3
============================ ============ ============ ============================

The trunk carries the tree builder's rule ``CTS_NDR_1``, which keeps the default width and doubles the spacing to 0.42 um on Metal2 to Metal5, with no shield. 38 of the 1,631 clock nets carry such a rule, all roots and upper levels. The flow asks for none (``flow/cts.tcl`` has no ``-apply_ndr``), so the rules come from the tree builder's default. The kit's extraction rules give lateral coupling only at the minimum spacing (Metal3 over substrate: 0.118 fF/um at 0.21 um, none from 0.42 um, where the side counts as fringe to ground). That is why the start shows no coupling on the trunk and the spare layout shows 82 fF with 34 fF less ground.

The held route (``eco/held_route.tcl``) makes each kept net special and copies its wire into special wires for the router. The copy carries the shapes but not the rule, so the router keeps only the default 0.21 um from them and reports no marker. We infer this from the results and the script. The router was not tested on it alone. The same holds for the rule nets as a whole, whose coupling in the flow's SPEF was 0.08 fF in the routed start, 12 fF after the late word round (which also uses the held route) and 602 fF in ``occ_spare``, on 28 of the 38 nets. The 150 MHz layouts show the same rise on the trunk (155 to 207 fF), while their worst hold rose. That change, and the effect on other paths through launch and capture trees, was not traced.

Hold still passes with margin in every mode and corner. The next step, not taken in this release, is a held route that keeps the rule's clearance around held rule nets (for example a keep-out of the extra 0.21 um around each held box) and a check in the round that fails when a rule net gains a neighbour nearer than its rule (review row SP6). The metal-only procedure uses the same held route, so ``doc/integration.rst`` (Clock wires) says what a fix must watch until then.
