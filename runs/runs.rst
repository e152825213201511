Runs
====

Setup slack is clk_core at the slow corner. Before the clock tree it is taken with ideal clocks, after it with propagated clocks, and at global route with the router's parasitic estimate. Area is standard cells without fill.

================ ======= ============= ========= ========= ========= ======== ========== ==================================
Run              Commit  Stage reached WNS (ns)  TNS (ns)  Hold      Overflow DRC        Area (um2), core (um)
================ ======= ============= ========= ========= ========= ======== ========== ==================================
trial, REACH 12  cb5b272 detail place  -2.108    -78.1     not run   not run  not run    1,039,127 placed, 2256.00 x 1504.44
REACH sweep      00a0b81 synthesis     not run   not run   not run   not run  not run    640,224 to 778,504 at synthesis
REACH 8          d74460e detail place  -1.179    -6.0      not run   not run  not run    867,401 placed, 2225.76 x 1485.54
REACH 8          90ef22a detail route  -2.070    -93.3     repaired  0        7 at stop  987,511 after the tree
placement fixes  871158c clock tree    +0.068    0         repaired  22       not run    1,005,811 after the tree
gate delays      a11e6e7 global route  not run   not run   repaired  142      not run    after the tree, 2316.96 x 1546.02
layer budget     94b2f48 detail route  -0.127    -0.1      repaired  0        10         981,888 after the tree, 2316.96 x 1546.02
first routed     3258ec8 sign-off      -0.499    -1.4      -0.108    0        2 (M2.b)   984,746 at sign-off, 2316.96 x 1546.02
ECO trial        ba52a22 ECO route     -0.502    -1.4      -0.108    0        37 shorts  stopped, taken out in ff57674
GRT trials       aacafa0 global route  +0.050    0         repaired  0        not run    see the trial record
closure pass     5e5b6b4 sign-off      -0.763    -1.2      +0.020    0        0          1,019,539 at sign-off, 2316.96 x 1546.02
ECO revision     ab47ca0 sign-off      -0.847    -0.9      met       0        0          77 cells added or moved
ECO trial, old   63a5201 ECO route     +0.119    0         +0.030    0        0          13 electrical violators left
estimate pass    8c2c3fa sign-off      +0.262    0         +0.033    0        0          1,009,278 at sign-off, 2316.96 x 1546.02
ECO revision 2   c9b580b sign-off      met       0         met       0        0          51 cells added or moved
macro pins       10dc8fd sign-off      +0.240    0         +0.037    0        not run    electrical and slack only
release run      dc35e34 sign-off      +0.240    0         +0.037    0        0          1,009,300 at sign-off, 2316.96 x 1546.02
release, ECO     dc35e34 sign-off      +0.058    0         +0.037    0        0          51 cells added or moved
release 1.0.1    c551a29 sign-off      +0.240    0         +0.037    0        0          dc35e34 build, stages up to date
1.0.1, ECO       c551a29 sign-off      +0.058    0         +0.037    0        0          51 cells added or moved
census 150 MHz   749b5e9 timing only   -0.612    not run   not run   not run  not run    dc35e34 build at 6.666 ns
grade trial 1    0534a7a detail place  -0.991    -1.5      not run   not run  not run    trial folder, working RTL
grade trial 2    18fb82a clock tree    -0.342    -0.9      +0.034    not run  not run    trial folder, working RTL
grade trial 3    bf01c46 clock tree    -0.408    -7.4      +0.044    not run  not run    trial folder, working RTL
grade 150        78e26fa sign-off      +0.118    0         +0.031    0        0          998,085 at sign-off, 2316.96 x 1546.02
grade 150, ECO   257f5e6 sign-off      +0.118    0         +0.031    0        0          50 cells moved
1.0.1 re-signed  5985388 sign-off      +0.240    0         +0.037    0        0          dc35e34 build, new SDC and cases
clean run        b28d5e0 sign-off      +0.240    0         +0.037    0        0          rebuilt, netlists as dc35e34
clean run, ECO   b28d5e0 sign-off      +0.058    0         +0.037    0        0          51 cells added or moved
clean run, 150   b28d5e0 sign-off      +0.118    0         +0.031    0        0          rebuilt, netlists as 78e26fa
clean, 150 ECO   b28d5e0 sign-off      +0.118    0         +0.031    0        0          50 cells moved
late word, 133   1729225 sign-off      +0.240    0         +0.037    0        0          141 cells added, 1 diode
late word, ECO   1729225 sign-off      +0.058    0         +0.037    0        0          141 cells added, 1 diode
late word, 150   1729225 sign-off      +0.026    0         +0.031    0        0          141 cells added, 1 diode
late word, 150E  1729225 sign-off      +0.038    0         +0.031    0        0          141 cells added, 1 diode
clean 1.2, 133   8275a63 sign-off      +0.240    0         +0.037    0        0          rebuilt, netlists as 1729225
clean 1.2, ECO   8275a63 sign-off      +0.058    0         +0.037    0        0          rebuilt, netlists as 1729225
clean 1.2, 150   8275a63 sign-off      +0.026    0         +0.031    0        0          rebuilt, netlists as 1729225
clean 1.2, 150E  8275a63 sign-off      +0.038    0         +0.031    0        0          rebuilt, netlists as 1729225
spare, 133       6c7fbc0 sign-off      +0.250    0         +0.015    0        0          1,491 spares, 26 diodes
spare, ECO       6c7fbc0 sign-off      +0.078    0         +0.015    0        0          1,491 spares, 41 diodes
spare, 150       6c7fbc0 sign-off      +0.024    0         +0.042    0        0          1,491 spares, 10 diodes
spare, 150E      6c7fbc0 sign-off      +0.033    0         +0.042    0        0          1,491 spares, 10 diodes
metal dry run    6c7fbc0 sign-off      +0.033    0         +0.042    0        0          4 spares used, no cell added
clean 1.3, 133   51c92a0 sign-off      +0.250    0         +0.015    0        0          rebuilt, netlists as 6c7fbc0
clean 1.3, ECO   51c92a0 sign-off      +0.078    0         +0.015    0        0          rebuilt, netlists as 6c7fbc0
reload, 133      fcde9c6 sign-off      +0.255    0         +0.015    0        0          57 spares, 2 diodes; equiv, rtl fail
reload, ECO      fcde9c6 sign-off      +0.076    0         +0.015    0        0          57 spares, 1 diode; equiv, rtl fail
reload, 150      10e075f metal round   not run   not run   not run   not run  not run    stopped in the router, DRT-0053
reload 2, 133    ecaca06 sign-off      +0.264    0         +0.015    0        0          72 spares, 1 diode; SIGNOFF PASS
reload 2, ECO    ecaca06 sign-off      +0.069    0         +0.015    0        0          72 spares, 1 diode; SIGNOFF PASS
reload 2, 150    5fe63e3 sign-off      +0.030    0         +0.036    0        0          72 spares, 3 diodes; electrical fails
reload 2, 150 E  5fe63e3 sign-off      +0.040    0         +0.038    0        0          72 spares, 2 diodes; electrical fails
reload 3, 150    28293db sign-off      +0.030    0         +0.036    0        0          72 spares, 3 diodes; SIGNOFF PASS
reload 3, 150 E  28293db sign-off      +0.041    0         +0.037    0        0          72 spares, 2 diodes; parasitics fail
reload 4, 150 E  14ac182 sign-off      +0.041    0         +0.037    0        0          72 spares, 1 diode; SIGNOFF PASS
================ ======= ============= ========= ========= ========= ======== ========== ==================================

Records: ``2026-12-22-trial.rst``, ``2026-12-22-reach-sweep.rst``, ``2026-12-22-placement-timing.rst``, ``2026-12-22-clock-and-route-trials.rst``, ``2026-12-22-first-full-pass.rst``, ``2026-12-23-routed-pass.rst``, ``2026-12-23-global-route-trials.rst``, ``2026-12-23-closure-pass.rst``, ``2026-12-23-eco-revision.rst``, ``2026-12-23-estimate-pass.rst``, ``2026-12-23-macro-pins-and-held-route.rst``, ``2026-12-23-release-run.rst``, ``2026-12-24-picture-run.rst`` (simulation only), ``2026-12-24-deep-paths.rst`` (timing reports only), ``2026-12-24-release-1.0.1.rst``, ``2026-12-24-census-150.rst`` (timing reports only), ``2026-12-24-grade-150-rtl.rst``, ``2026-12-24-grade-150-build.rst``, ``2026-12-24-mutant-proofs.rst`` (formal proofs and simulation only), ``2026-12-25-clean-run.rst``, ``2026-12-25-late-word-fix.rst`` (simulation and mutants on copies only) ``2026-12-25-grade-tree-finding.rst`` (database queries and timing reports on the clean run's builds only), ``2026-12-25-late-word-trace.rst`` (simulation on copies only), ``2026-12-25-late-word-eco.rst``, ``2026-12-25-clean-run-1.2.rst``, ``2026-12-25-mutant-25-fixed.rst`` (formal proofs and CI only), ``2026-12-25-spare-round.rst``, ``2026-12-25-metal-dry-run.rst``, ``2026-12-26-reload-fix.rst``, ``2026-12-26-ci-listed-misses.rst`` (CI cases only), ``2026-12-26-reload-layouts.rst`` and ``2026-12-26-grade-reload-slew.rst``. The grade's trials ran on copies of its working RTL in trial folders, at 6 placement threads; the commit given is the flow as it stood when each ran (trial 3 ran with the grade settings that bf01c46 then committed), and the RTL of each is described in its record. The grade's build ran its placement stages at 6 threads and routing stages at 12. The closure pass and the ECO revision ran their routing stages at 12 threads and their placement stages at 6, ``2026-12-25-clean-run-1.3.rst``.

For 3258ec8, the ECO trial, the closure pass and the ECO revision the figures are sign-off's, from its own extraction at the slow corner (setup) and the worst corner (hold); the DRC column is sign-off's KLayout deck for 3258ec8 and sign-off's routing check for the trial. 3258ec8 ran at 12 threads, the earlier runs at 8.

The late word rows are sign-off's figures of the fixed layouts, whose rounds ran at commit 1729225 on the clean run's start databases of b28d5e0 at 6 threads. The clean 1.2 rows are those of one ``make signoff`` from a clean clone of 8275a63, which rebuilt the starts and ran the rounds again, also at 6 threads. The spare rows are sign-off's figures of the spare layouts, built stage by stage by the spare stages of 6c7fbc0 at 4 threads on the fixed layouts of that clean run, and the metal dry run's row that of ``occ_150_eco_metal`` on ``occ_150_eco_spare``. Their hold is the worst of both modes.

The clean 1.3 rows are those of the 133 MHz part of ``make signoff`` from a clean clone of 51c92a0, which rebuilt the same netlists and GDS as the stage-by-stage spare layouts of 6c7fbc0 (``2026-12-25-clean-run-1.3.rst``). The grade's part was not run, since the reload layouts replace the spare layouts.

The reload rows are sign-off's figures of the 133 MHz reload layouts, built stage by stage from an empty build folder on a new machine (starts at 12 routing and 6 placement threads as before, reload rounds at 4), and the grade's row its base's round, which stopped before it wrote a database (``2026-12-26-reload-fix.rst``). Neither 133 MHz layout is signed off.

The reload 2 rows are sign-off's figures of the reload layouts with the count that resets to 0, on the spare layouts of the same build, with the rounds at 4 threads (``2026-12-26-reload-layouts.rst``). The 133 MHz rows are signed off. The grade's rows fail ``electrical`` alone, on one SRAM data input's slew.

The reload 3 and 4 rows are the grade's, with data bit 26's branch behind its buf_8 (``2026-12-26-grade-reload-slew.rst``). At 28293db the base is signed off and the ECO revision fails ``parasitics`` on one tie net. At 14ac182 the ECO revision's round leaves that net's cluster out and is signed off.

For 90ef22a and 94b2f48 the slack is global route's, and no routed database was saved (``2026-12-22-first-full-pass.rst``). The 90ef22a route was stopped in detailed routing after 23 iterations, with 7 markers left since iteration 14, and wrote no database.
