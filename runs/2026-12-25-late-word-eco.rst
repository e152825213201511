Late word: functional ECO on the four released layouts
======================================================

The loader fix for the late configuration word (``eco/late_word.patch``, ``eco/late_word_150.patch``) goes into the routed final databases of releases 1.0.1 and 1.1 as a functional ECO, one round on each of the four layouts. The start databases are the clean run of commit b28d5e0 (``runs/2026-12-25-clean-run.rst``), whose final netlists match ``runs/release-netlists.md5`` (``make fix-check-start grade-fix-check-start``: four times ``OK``). The rounds below ran at commit 1729225 in one build folder, stage by stage, four at a time at ``FIX_CORES`` 6.

The netlist change
------------------

The patched RTL was resynthesized with the release's script (``make fix-synth``, ``make grade-fix-synth``, 67 s each) and compared with the routed netlists register by register. Only the 120 ``stage_rows`` flops of the three loaders change their next state: the patch adds ``stage_rows <= FIRST_ROWS`` to the reload branch, which held them before. No clock gate serves the loaders, no register is added, and at REACH 8 the loader's placement branch is constant, so no enable changes with the data.

Two facts of the RTL give the change in terms of the start's own nets:

- ``FIRST_ROWS`` is also the reset value of ``stage_rows``, and every such flop is an ``sg13g2_sdfrbpq`` that resets to 0 (the six bits that reset to 1 store the inverted bit, ``$_DFFE_PN1P_``). So the reload clears each flop in its stored polarity, and ``D = D_start & !reload``.
- ``reload`` is not a net of the start, but ``reload_done`` is set by it and ``reload`` requires ``reload_done`` low. So ``reload = D(reload_done) & !Q(reload_done)``, exactly.

Comparing the two netlists' cones shows why the change cannot be smaller in a form that holds for every flop. The resynthesized netlist widens each flop's hold enable to ``advance | reload`` and keeps ``advance & !reload`` on the data, but which pin of which gate carries that enable differs from flop to flop with the mapping. A gate on each functional D pin, ahead of the scan mux, holds whatever the mapping.

``eco/late_word.tcl`` finds ``reload_done`` and the 40 ``stage_rows`` flops of each loader by name, checks their count and cell, and adds for each loader:

================================== ================== ===== =========================================================
Cell                               Master             Count Connections
================================== ================== ===== =========================================================
``late_word_reload_gate``          ``sg13g2_nor2b_2`` 1     A = Q of ``reload_done``, B_N = its D net, Y = reload
``late_word_reload_trunk``         ``sg13g2_buf_16``  1     reload to the five row buffers
``late_word_reload_buffer_0`` to 4 ``sg13g2_buf_8``   5     one staged row's eight clear gates
``late_word_clear_gate_N``         ``sg13g2_nor2b_1`` 40    A = the row's reload, B_N = the flop's start D net, Y = D
================================== ================== ===== =========================================================

That is 47 cells a loader and 141 in all, each named under its loader (``u_loader_prev/late_word_clear_gate_12``). The nets are named apart from the cells (``late_word_reload``, ``late_word_reload_2``, ``late_word_stage_rows_d_12``), because a SPEF node of a net named like an instance reads as that instance's pin. The round writes the full table of register, clear gate, row buffer, start D net and new D net to ``reports/fix.late_word.txt`` in each build folder.

The round
---------

Each round is ``flow/eco.tcl`` with ``eco/late_word.tcl`` as its edits, reading the start's SPEF ahead of the layout's own SDC (the flow SDC for the bases, ``eco/occ_eco.sdc`` for the ECO revisions) and timing at the slow and fast corners before and after. The new cells are placed beside their loads and legalized with every start cell locked. Only the nets of the change and the nets whose Metal1 or Metal2 wires cover a new cell are routed, with every other wire held (``eco/held_route.tcl``). A second round in a session of its own (``eco/late_word_antenna.tcl``) repairs antennas on the routed wires and routes the diodes' nets the same way.

Three attempts went before the rounds closed, each on the 133 MHz base and the grade's base:

- With one reload gate for each staged row on ``reload_done``'s D net, that net carried 111 fF on an ``a22oi_1`` and took 1.56 ns at the slow corner. The 133 MHz base missed setup by 0.800 ns on 65 endpoints. The same run's nets were named like their cells, and the extracted SPEF read back with thousands of ``STA-1652`` warnings.
- With one reload gate beside ``reload_done`` driving the five row buffers, the gate drove 155 fF over about 600 um and took 0.92 ns. The grade's base missed setup by 0.656 ns on 40 endpoints of ``u_loader_cur``, whose reload comes latest.
- The grade's start holds guides that miss pins of some nets over the new cells (its SRAM outputs and a tie net near ``u_fbuf_cur_0``), and the router stopped on them (``DRT-0218``). The round now routes such nets globally again (three in the 133 MHz layouts, five in the grade's). Renewing the guides of every net over the new cells instead left 218 markers after 14 iterations. In the grade the antenna repair after the route then left ten nets without wire, three of them with guides missing pins, and the next route stopped again, so the antenna repair moved to a round of its own.

The round's own repair also found that ``repair_antennas`` ahead of the route leaves nets within one gcell without guides (62 of the first run's new nets), so the new cells are legalized and their nets routed globally in the edits, before it.

Results
-------

From the rounds' reports (``reports/fix.txt`` and ``reports/fix_antenna.txt``, extracted wires, setup at the slow corner and hold at the fast):

=============================== ============== =============== =============== ===================
Figure                          ``occ_fix``    ``occ_eco_fix`` ``occ_150_fix`` ``occ_150_eco_fix``
=============================== ============== =============== =============== ===================
Start                           ``occ``        ``occ_eco``     ``occ_150``     ``occ_150_eco``
Start standard cells            55,620         55,622          53,891          53,891
Cells added, late word round    141            141             141             141
Diodes added, antenna round     1              1               1               1
Cells resized, moved, removed   0, 0, 0        0, 0, 0         0, 0, 0         0, 0, 0
Nets routed, late word round    555            555             580             580
Nets routed, antenna round      2              2               2               2
Kept nets changed               0 of 53,741    0 of 53,742     0 of 51,784     0 of 51,784
Router markers                  0              0               0               0
Setup before, after (ns)        +0.240, +0.240 +0.061, +0.061  +0.115, +0.026  +0.115, +0.038
Hold before, after (ns)         +0.037, +0.037 +0.037, +0.037  +0.031, +0.031  +0.031, +0.031
Slew and capacitance violations 0, 0           0, 0            0, 0            0, 0
Round time (s)                  644 + 267      642 + 272       613 + 247       611 + 246
=============================== ============== =============== =============== ===================

The 142 cells of each layout are 0.26% of its start's standard cells, within the 3% of the goal. 126 of the routed nets are start nets whose pins changed (the 120 start D nets and the D and Q nets of the three ``reload_done`` flops), 141 are new, and the rest lie over the new cells. In the grade the worst setup path now runs from ``u_loader_cur/loading`` through the start's reload logic, ``reload_done``'s D net and the new reload gate, trunk, row buffer and clear gate into ``stage_rows[21]``.

The fixed bases with the 141 new cells of the late word round marked in black (``make fix-picture-gds`` and ``make grade-fix-picture-gds``), in the three loaders' regions west of the core's centre:

.. image:: ../doc/images/routed_fix.png

.. image:: ../doc/images/routed_150_fix.png

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at commit 1729225 on this build, the two grades' parts side by side, each with its two fixed layouts and its fixed RTL's runs. With four sign-offs in DRC at once the machine ran out of its 48 GB: the kernel stopped the sign-off of ``occ_eco_fix`` after its power check, and we stopped that of ``occ_150_eco_fix`` ourselves to keep the other two going. Both ran again at commit e17f1b1, which changes only the layout picture script and CI, side by side and with every stage up to date (``make fix-eco-signoff SIGNOFF_ARGS=--record``, ``make grade-fix-eco-signoff SIGNOFF_ARGS=--record``). The bases' parts took 1 h 18 min, and the ECO revisions' sign-offs 53 and 45 min from their starts at 06:41 and 06:49.

================================ ============== =============== =============== ===================
Sign-off                         ``occ_fix``    ``occ_eco_fix`` ``occ_150_fix`` ``occ_150_eco_fix``
================================ ============== =============== =============== ===================
Verdict, checks passed           PASS, 30       PASS, 30        PASS, 30        PASS, 30
Setup, func, slow (ns)           +0.240         +0.058          +0.026          +0.038
Setup, func, typ and fast (ns)   +2.019, +2.520 +1.311, +2.020  +1.452, +2.167  +1.452, +1.949
Hold, worst (ns)                 +0.037         +0.037          +0.031          +0.031
Equivalence, registers           7,426 of 7,426 7,426 of 7,426  7,508 of 7,508  7,508 of 7,508
RTL, registers                   7,357 of 7,357 7,357 of 7,357  7,448 of 7,448  7,448 of 7,448
Cells added (sign-off's count)   141            141             141             141
Nets rerouted (sign-off's count) 539            539             555             551
Clock-pin slew, typ (ps)         142            142             91              91
Power, typ workload (mW)         60.36          60.35           69.10           69.09
IR drop                          0.313%         0.313%          0.307%          0.307%
================================ ============== =============== =============== ===================

Before the fix the same checks read setup +0.240, +0.058, +0.118 and +0.118 ns and hold +0.037, +0.037, +0.031 and +0.031 ns on the four starts (clean run of b28d5e0). Sign-off's cell count leaves out the antenna diode, as it did for the ECO revisions of the releases. Every slew and capacitance check passes at each corner and mode, the tightest being ``u_fbuf_cur_0/u_sram/A_DIN[26]`` at 0.5946 ns against 0.5952 on the grade's base, unchanged from the start.

The own checks passed on all four: the frozen except lists are empty (``eco/frozen_except.py --check --name``), 0 kept nets changed in either round, the clock targets (insertion 2.433 and 2.456 ns, skew 0.421 and 0.420 ns at the slow corner), the floorplan check on the bases and the pin map and port slack on the ECO revisions, scan shift through the nine chains and the four-state reset simulation on each final netlist.

The stricter antenna deck found 0 markers on the 133 MHz layouts and 50 markers, none above a ratio of 220, on the grade's, as on their starts. The views of each fixed layout were built and checked (``make fix-views``, ``make fix-eco-views`` and the ``grade-`` forms): ``CHECK VIEWS PASS: 1116 arcs within 10 ps`` at each corner on all four. The five-frame picture passed on each final netlist, 648,000 results with none flagged, and on each fixed RTL, together with the sweep and size variants at REACH 8 and 12 (128 of 128 at each) and the twelve runs at REACH 8 and 12, and 16 on the grade.

Log lines of the run::

    SIGNOFF PASS occ_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_150_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_150_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
    fix-check-wires: 0 kept nets with changed wires in build/occ_150_fix/reports/fix.nets.txt
    PASS late word sweep: 128 cases at REACH 12 on build/occ_150_fix/rtl
    PASS reach runs: 12 runs at REACH 16 on build/occ_150_fix/rtl
    PASS port_slack: request and result ports meet the revision's budgets at every corner

Sign-off's record check was not applicable, as these configurations had no rows yet. The run wrote their rows to ``runs/signoff.csv``.

Function and CI runs
--------------------

The fixed RTL's function sign-off first ran with ``late_word`` as a thirteenth bench run (commit e435762) and failed the design check, which allows twelve::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

With ``frames_eager_late_word`` in its place (commit 8ae553b) both passed, ``signoff run signoff/occ_fix.toml --only lock,design,bench,mutants,coverage -j 3`` and the same for ``occ_150_fix``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 226 s

The grade's mutants are 28 of 30, survivors 11 and 25 (``doc/verification.rst``, Fixed parts). ``.ci/run`` in a clean worktree with an empty HOME ended ``failed steps: none``, ``18 passed, 0 failed`` on e17f1b1 (943 s, beside two sign-offs), on c64ce85 (658 s) and on efc2ca7 (725 s).

Not run or not checked
----------------------

- The rounds ran in the build of the clean run of b28d5e0 at commit 1729225, not from a clean checkout. One ``make signoff`` from a clean checkout, which rebuilds the starts and runs these rounds, is still to be run.
- Timing inside the rounds is at the slow and fast corners of the flow SDC. The typical corner and the shift mode are timed by sign-off alone.
- The rounds were not repeated to show that they give the same databases twice.
- After the run ``make signoff`` was changed to sign off a grade's ECO revision after its base, not beside it, so that two sign-offs run at once and not four. The changed target then ran from a clean clone of commit 8275a63 and signed off all four layouts (``2026-12-25-clean-run-1.2.rst``).
- After the run the comment above the size goal of the four configurations was corrected to name the start's instance counts. No key or value changed.
