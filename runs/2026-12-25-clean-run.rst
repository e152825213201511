Clean run of every part
=======================

This is the run that signs off release 1.1. ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit b28d5e0 into an empty build folder (``build/`` a link to an empty folder under /var/cache, as the README asks). It started at 2026-12-24T21:27:15Z and ran the release's part (``make signoff-part``) and the 150 MHz grade's part (``make signoff-150``) side by side, each with its timed log in ``build/signoff/logs``. Placement stages ran at 6 threads, routing stages at 12 and each sign-off at 8 cores (``-j 8``), so the two parts shared the 15 cores of the machine for most of the run. The commits after b28d5e0 change the proofs, the ``late_word`` case and records, not the RTL, the patch, the SDC, the flow or the sign-off configurations.

The grade's part ran to its end. The release's part built every stage and both revisions, and the run was stopped at about 01:05 while the release's two sign-offs were in DRC, after both had passed LVS. ``make signoff-part SIGNOFF_ARGS=--record`` then ran again in the same clone, from 2026-12-25T01:21:15Z. It found every stage of the release up to date by its input hashes (``stage synth: up to date`` to ``stage gds: up to date``) and ran the release's part again: both sign-offs, the own checks of both revisions, both views and the picture on the RTL and on both final netlists.

Grade part
----------

::

    part occ_150 start 2026-12-24T21:27:15Z
    signoff part occ_150 base: passed
    signoff part occ_150 eco: passed
    signoff part occ_150 views_base: passed
    signoff part occ_150 picture: passed
    SIGNOFF PASS occ_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS occ_150_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    eco-check-wires: 0 kept nets with changed wires in build/occ_150_eco/reports/antenna.nets.txt
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out
    CHECK VIEWS PASS: 1116 arcs within 10 ps          (each corner, each revision)
    PASS picture: 5 frame(s) on the RTL
    PASS picture: 5 frame(s) on build/occ_150/final/occ.v
    PASS picture: 5 frame(s) on build/occ_150_eco/final/occ.v
    part occ_150 end 2026-12-25T00:41:13Z status 0

The grade's part took 3 h 14 min from the clean clone, beside the release's part. Its stages:

=============== ======== ========================================
Stage           Time (s) Result
=============== ======== ========================================
grade_rtl       0        patch applied to a copy of ``rtl/``
synth           51
floorplan       8
global_place    150
detail_place    215
cts             93
global_route    540
detail_route    2,531
antenna         81
eco             1,702    375 added, 10 resized, 8 moved, 1 removed
eco2            1,110    41 added, 7 resized, 4 moved, 2 removed
final           67
gds             7
ECO revision    432      round 343 s, final stage 79 s, GDS 10 s
=============== ======== ========================================

The base's stages add up to 6,555 s (1 h 49 min). The two sign-offs ran their DRC for 3,090 s and 3,233 s. The figures are those of the grade's build of commit 78e26fa to the last digit::

    figures: ... power_mw=69.088 period_ns=6.666 setup_slack_ns=0.11762 hold_slack_ns=0.031258 ... frames_per_second=144.69
    figures: ... power_mw=69.078 period_ns=6.666 setup_slack_ns=0.11762 hold_slack_ns=0.031263 ... frames_per_second=144.69 eco_cells=50

The own checks gave clock insertion 2.456 ns and skew 0.420, 0.368 and 0.345 ns (slow, typ, fast), utilization 45.44%, scan shift and the four-state reset simulation passing on both netlists, the stricter antenna deck 50 markers with none above a ratio of 220, and ``req_strobe`` +1.319 ns at the slow corner in the ECO revision. The ECO rounds' reports are the same as the build's (``nets kept 51260 of 52006, kept nets whose wires changed 746`` and ``52074 of 52175, ... 101``, each changed net named with a cause in the round's nets report), and the ECO revision's round kept all 52,057 nets and routed 166.

Release part
------------

The release's stages in the first invocation, beside the grade's part:

=============== ======== ========================================
Stage           Time (s) Result
=============== ======== ========================================
synth           52       40,603 cells
floorplan       7
global_place    125
detail_place    21
cts             62
global_route    492
detail_route    4,719
antenna         75
eco             2,732    459 added, 6 resized, 6 moved
eco2            2,217    37 added
final           99
gds             13
ECO revision    614      round 494 s, final stage 107 s, GDS 13 s
=============== ======== ========================================

The stages add up to 10,614 s (2 h 57 min). The ECO rounds' reports are release 1.0's (``nets kept 52826 of 53898, kept nets whose wires changed 1072`` and ``53911 of 54125, ... 214``), and the ECO revision's round kept all 54,004 nets and routed 152.

The second invocation of the release's part, with every stage up to date, ran from 01:21:15Z to 02:42:05Z (1 h 21 min, with no other run beside it; each DRC took 3,091 s and 3,120 s)::

    part occ start 2026-12-25T01:21:15Z
    stage synth: up to date
    ...
    stage gds: up to date
    SIGNOFF PASS occ: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    eco-check-wires: 0 kept nets with changed wires in build/occ_eco/reports/antenna.nets.txt
    PASS port_budgets: 100 request and result delays in eco/func.sdc meet 4.1 ns in and 3.9 ns out
    CHECK VIEWS PASS: 1116 arcs within 10 ps          (each corner, each revision)
    PASS picture: 5 frame(s) on the RTL
    PASS picture: 5 frame(s) on build/occ/final/occ.v
    PASS picture: 5 frame(s) on build/occ_eco/final/occ.v
    part occ end 2026-12-25T02:42:05Z status 0

Its figures are release 1.0's::

    figures: ... power_mw=60.353 period_ns=7.518 setup_slack_ns=0.23968 hold_slack_ns=0.036816 ...
    figures: ... power_mw=60.348 period_ns=7.518 setup_slack_ns=0.057856 hold_slack_ns=0.036816 ...

The own checks gave clock insertion 2.433 ns and skew 0.421, 0.358 and 0.332 ns, utilization 45.77% and 45.78%, the stricter antenna deck 0 markers, scan shift and the four-state reset simulation passing on both netlists, and ``req_strobe`` +0.058, +1.311 and +2.018 ns (slow, typ, fast) against its 4.1 ns budget in the ECO revision.

So the release's part took about 2 h 57 min of stage time and 1 h 21 min of sign-off and checks, about 4 h 20 min in one piece. With both parts side by side, ``make signoff`` from a clean checkout therefore takes about 4 h 20 min on this machine, set by the release's part; the grade's part ends an hour before it.

Identity with the earlier builds
--------------------------------

The four final netlists are byte-identical to those of the earlier builds (md5 of ``final/occ.v``): ``build/occ`` and ``build/occ_eco`` to the release build of commit dc35e34, and ``build/occ_150`` and ``build/occ_150_eco`` to the grade's build of commit 78e26fa. KLayout's ``strmcmp`` finds each of the four final GDS equal to the earlier build's (exit 0 for all four, 8 to 13 s each), and gives exit 1 on a pair of different files (the base and ECO revision of the release). So the stages repeat exactly at their pinned thread counts, and the figures of the earlier records stand for this run. The layout pictures in ``doc/images`` were drawn from those earlier GDS and show these layouts.

Not applicable and not compared
-------------------------------

- Sign-off's ``lock`` check is N/A in the clone, whose folder has no sibling holding the locked files (``there is no ../shared/lock, so nothing was compared``). ``signoff run CONFIG --only lock`` passes for all four configurations in the repository's working tree, each with its own ``--out``.
- ``record`` is N/A under ``--record``, which writes the figures instead of comparing them. ``git diff runs/signoff.csv signoff/occ.power.toml`` in the clone was empty after the run: every row came out unchanged.
- The release's final report differs from the dc35e34 build's only in the new hold line over every path group and by 2 ps in a clk_fab line of the report; the netlists, GDS and sign-off figures are the same.
