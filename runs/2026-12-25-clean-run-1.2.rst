Clean run of release 1.2
========================

This is the run that signs off release 1.2. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 8275a63 into an empty build folder (``build/`` a link to an empty folder under /var/cache). A copy of the locked limits and testbench stood beside the clone, so that sign-off's ``lock`` check compared them this time (it was N/A in the clean run of b28d5e0). The run started at 2026-12-25T08:47:18Z.

The two grades' parts ran side by side, each with its timed log in ``build/signoff/logs``. A part builds the released start layouts of its grade (base and ECO revision) from synthesis, runs the late word round and the antenna round on each, checks the start netlists against ``runs/release-netlists.md5``, and then signs off the fixed base and after it the fixed ECO revision, each with its own checks, views and the picture on its final netlist. The fixed RTL's sweeps, twelve runs at other ``REACH`` values and five-frame picture run beside the base's sign-off. Placement stages ran at 6 threads, routing stages at 12, the late word rounds at 6 and each sign-off at 4 cores (``-j 4``). CI on commit 1676994 (10:45 to 11:07) and proof runs of mutant 25 on two threads (about 09:00 to 10:40) ran beside it. The commits after 8275a63 add those proofs and records, and change no input of a stage or of sign-off.

Grade part
----------

The grade's part ended with status 0 at 14:25:00Z::

    part occ_150_fix start 2026-12-25T08:47:18Z
    build/occ_150/final/occ.v: OK
    build/occ_150_eco/final/occ.v: OK
    signoff part occ_150_fix: passed
    signoff part occ_150_eco_fix: passed
    signoff part occ_150_fix_rtl: passed
    SIGNOFF PASS occ_150_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    fix-check-wires: 0 kept nets with changed wires   (late word round and antenna round, each revision)
    CHECK VIEWS PASS: 1116 arcs within 10 ps          (each corner, each revision)
    PASS picture: 5 frame(s) on build/occ_150_fix/final/occ.v
    SIGNOFF PASS occ_150_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out
    PASS picture: 5 frame(s) on build/occ_150_eco_fix/final/occ.v
    PASS late word sweep: 128 cases at REACH 8 on build/occ_150_fix/rtl
    PASS late word sweep: 128 cases at REACH 12 on build/occ_150_fix/rtl
    PASS reach runs: 12 runs at REACH 8 on build/occ_150_fix/rtl      (and at 12 and 16)
    PASS picture: 5 frame(s) on the RTL
    part occ_150_fix end 2026-12-25T14:25:00Z status 0

Sign-off's figures equal those of the stage-by-stage runs to the last digit::

    figures: ... power_mw=69.095 period_ns=6.666 setup_slack_ns=0.025867 hold_slack_ns=0.031258 ... frames_per_second=144.69 eco_cells=141
    figures: ... power_mw=69.086 period_ns=6.666 setup_slack_ns=0.037573 hold_slack_ns=0.031263 ... frames_per_second=144.69 eco_cells=141

The own checks gave clock insertion 2.456 ns and skew 0.420 ns at the slow corner, utilization 45.48% in both revisions, the stricter antenna deck 50 markers with none above a ratio of 220, scan shift through 9 chains and the four-state reset simulation passing on both final netlists, and the ECO revision's port slack and pin map passing. Each DRC took 2,715 s and 2,663 s, each LVS 1,195 s and 823 s.

=============== ================ ======== ========================================
Stage           Build            Time (s) Result
=============== ================ ======== ========================================
grade_rtl       occ_150          0        patch applied to a copy of ``rtl/``
synth           occ_150          53
floorplan       occ_150          7
global_place    occ_150          147
detail_place    occ_150          220
cts             occ_150          118
global_route    occ_150          713
detail_route    occ_150          3,031
antenna         occ_150          96
eco             occ_150          2,135
eco2            occ_150          1,697
final           occ_150          96
fix_rtl, synth  occ_150_fix      69       late word patch after the grade's patch
fix             occ_150_fix      604      141 added, 580 nets routed
fix_antenna     occ_150_fix      316      1 diode added, 2 nets routed
final, gds      occ_150_fix      107
eco, final      occ_150_eco      505      ECO revision of the start
fix             occ_150_eco_fix  647      141 added, 580 nets routed
fix_antenna     occ_150_eco_fix  342      1 diode added, 2 nets routed
final, gds      occ_150_eco_fix  94
=============== ================ ======== ========================================

Release part
------------

The release's part ended with status 0 at 15:10:28Z, and ``make signoff`` with it (exit 0)::

    part occ_fix start 2026-12-25T08:47:18Z
    build/occ/final/occ.v: OK
    build/occ_eco/final/occ.v: OK
    signoff part occ_fix: passed
    signoff part occ_eco_fix: passed
    signoff part occ_fix_rtl: passed
    SIGNOFF PASS occ_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    CHECK VIEWS PASS: 1116 arcs within 10 ps          (each corner, each revision)
    PASS picture: 5 frame(s) on build/occ_fix/final/occ.v
    SIGNOFF PASS occ_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    fix-check-wires: 0 kept nets with changed wires   (late word round and antenna round, each revision)
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out
    PASS picture: 5 frame(s) on build/occ_eco_fix/final/occ.v
    PASS late word sweep: 128 cases at REACH 8 on build/occ_fix/rtl  (and at 12)
    PASS reach runs: 12 runs at REACH 8 on build/occ_fix/rtl          (and at 12)
    PASS picture: 5 frame(s) on the RTL
    part occ_fix end 2026-12-25T15:10:28Z status 0

Sign-off's figures again equal those of the stage-by-stage runs::

    figures: ... power_mw=60.358 period_ns=7.518 setup_slack_ns=0.23964 hold_slack_ns=0.036816 ... eco_cells=141
    figures: ... power_mw=60.352 period_ns=7.518 setup_slack_ns=0.058025 hold_slack_ns=0.036816 ... eco_cells=141

The own checks gave clock insertion 2.433 ns and skew 0.421 ns at the slow corner, utilization 45.82% in both revisions, the stricter antenna deck 0 markers, scan shift through 9 chains and the four-state reset simulation passing on both final netlists, and the ECO revision's port slack, port budgets and pin map passing. The DRC took 2,649 s and 2,309 s, the LVS 809 s and 675 s.

=============== ================ ======== ========================================
Stage           Build            Time (s) Result
=============== ================ ======== ========================================
synth           occ              52
floorplan       occ              7
global_place    occ              131
detail_place    occ              23
cts             occ              72
global_route    occ              608
detail_route    occ              5,700
antenna         occ              98
eco             occ              3,209
eco2            occ              1,874
final           occ              90
fix_rtl, synth  occ_fix          66       late word patch on ``rtl/``
fix             occ_fix          583      141 added, 555 nets routed
fix_antenna     occ_fix          282      1 diode added, 2 nets routed
final, gds      occ_fix          101
eco, final      occ_eco          460      ECO revision of the start
fix             occ_eco_fix      633      141 added, 555 nets routed
fix_antenna     occ_eco_fix      291      1 diode added, 2 nets routed
final, gds      occ_eco_fix      90
=============== ================ ======== ========================================

Every round kept every other net's wire: ``nets kept 53741 of 53741, kept nets whose wires changed 0`` in the release's base round, 54,294, 53,742 and 54,295 in its other rounds, and 51,784, 52,362, 51,784 and 52,362 in the grade's.

Identity
--------

Both parts' start check passed, so the start netlists are byte-identical to those of release 1.0.1 (run of dc35e34) and release 1.1 (run of b28d5e0)::

    build/occ/final/occ.v: OK
    build/occ_eco/final/occ.v: OK
    build/occ_150/final/occ.v: OK
    build/occ_150_eco/final/occ.v: OK

The four fixed final netlists are byte-identical to those of the rounds at commit 1729225, whose sign-offs ``runs/2026-12-25-late-word-eco.rst`` records (md5 of ``final/occ.v``: 8aa1ca39 ``occ_fix``, 350d7b7f ``occ_eco_fix``, 6bbfbfe7 ``occ_150_fix``, 7dc6774a ``occ_150_eco_fix``). KLayout's ``strmcmp`` finds each fixed GDS equal to that build's (exit 0, 5 to 9 s each), and gives exit 1 on a pair of different files (``occ_fix`` against ``occ_150_fix``). The layout pictures ``doc/images/routed_fix.png`` and ``routed_150_fix.png`` were drawn from those GDS and show these layouts.

Time of each part
-----------------

============================================================== ========== ==========
Part                                                           133 MHz    150 MHz
============================================================== ========== ==========
Starts, the starts' ECO revisions and the four rounds          3 h 59 min 3 h 03 min
Fixed base: sign-off, own checks, views, picture on netlist    1 h 17 min 1 h 19 min
Fixed ECO revision: the same                                   1 h 06 min 1 h 15 min
Fixed RTL: sweeps, runs at other REACH, picture (beside)       4 min      6 min
Whole part                                                     6 h 23 min 5 h 38 min
============================================================== ========== ==========

So ``make signoff`` took 6 h 23 min from a clean checkout, set by the release's part. Its start build ran 1 h 04 min longer than in the clean run of b28d5e0 (``detail_route`` 5,700 s against 4,719 s, ``eco`` 3,209 s against 2,732 s), because CI, the proof runs and the grade's part shared the machine with it. The two sign-offs of a grade ran one after the other, so at most two sign-offs were in DRC at once, and the largest reading of memory in use during the run was 25 GB of the 48 GB.

Not applicable and not compared
-------------------------------

- ``record`` is N/A under ``--record``, which writes the figures instead of comparing them. ``git status`` in the clone was clean after the run, so every row of ``runs/signoff.csv`` came out unchanged.
- ``rebuilt``, ``levels`` and ``faults`` are N/A, as in every earlier sign-off of these layouts: no rebuilt view, hardened block or fault is listed.
- Releases 1.0.1 and 1.1 were not signed off again in this run (``make signoff-1.1``). Their start layouts were rebuilt and their netlists compared, as above.
