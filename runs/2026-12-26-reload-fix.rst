Reload between sub-blocks of continuous traffic: the loader fix as a metal-only change
=====================================================================================

Every layout up to the spare layouts flags up to eight results that the must-not-flag bound covers when the raster enters a frame without a pause and rows 0 to 2 of a field complete shortly before the frame's first request. The loader's reload at a frame start needed no wait: once sub-block (0,0) had issued its last pair, the window was idle and at its target with rows 0 to 2 in, and a column staged earlier held an invalid entry in a row that the next sub-blocks do not read. The window stepped back by its lead while (1,0) shared the same centre, and the sub-blocks taken during the ``lead + 1`` column loads found it off their centre.

The fix makes the reload wait for more than 16 idle cycles in a row (``eco/reload.patch`` after ``eco/late_word.patch``, ``eco/reload_150.patch`` for the grade). Requests 8 to 16 cycles apart leave a loader idle for at most 9 cycles, so a frame entered without a pause is never reloaded, and after a pause of ``16*(REACH + 2)`` cycles the count and the reload still fit. The count is 16 after a reset, so the preload does not wait for it. The case ``frames_no_pause`` and its two variants in ``late_row_no_pause`` show the fault on the fixed RTL of both grades and pass on the reload RTL (``doc/verification.rst``, Known misses and Reload parts).

Runs on the RTL
---------------

``make reload-no-pause`` plays ``frames_no_pause`` on the fixed RTL of release 1.2 and on the reload RTL. Run again at commit 1fec89f for the 133 MHz part (31 s)::

    +test=frames_no_pause                    BENCH FAIL    0.05 s  build/occ_reload/no_pause/present/logs/test.frames_no_pause.log
    underrun zone must not flag: 506 results, 8 flagged
      request 257 at cycle 2289 (frame 1 position 1, must not flag): expected 200280000000, got c00000000001
    no pause: build/occ_fix/rtl flags exactly frame 1 positions 1 to 8
    +test=frames_no_pause                    BENCH PASS    0.04 s  build/occ_reload/no_pause/mended/logs/test.frames_no_pause.log
    PASS no pause: frames_no_pause fails as filed on build/occ_fix/rtl and passes on build/occ_reload/rtl

The grade's form gave the same verdicts at commit 1abc858, and CI ran both at fcde9c6 and 1fec89f (step ``no_pause``). The sweeps, the runs at other REACH, the pictures, the function sign-off of both grades, the variants of the case and the hand-made counter mutants ran at commit 1abc858; their results and commands are in ``doc/verification.rst`` (Reload parts), which gives them once. The function sign-off of both reload RTLs now runs in CI (``reload_function``, ``reload_150_function``, both passing at fcde9c6 and 1fec89f).

The change
----------

The spare layouts take the fix as a metal-only change, one for each grade (``eco/reload.change``, ``eco/reload_150.change``, written by ``eco/reload_change.py``). Each of the three loaders gets its count in 19 spare cells: five flops, with bit 4 stored inverted because a spare flop resets to 0, and 14 gates (2 ``nand2``, 3 ``nor2``, 4 ``nor2b``, 2 ``nand2b``, 3 ``xor2``). The generator checks the gates against the patch's counter in all 17 states with idle at 0 and 1, and fails on a wrong gate (``--break count2_d`` gives 25 differing states, CI step ``reload_change_cases``). The loads of the idle net inside the loader move to ``reload_<loader>_idle_long``, which is ``idle && idle_count[4]``. The loader reads its idle input only in the reload term, so moving these loads gives exactly the patch's function.

Every reset net inside the loaders already drives eight loads, the SDC's fanout limit. The counter flops therefore copy registers near the loader, of the sequencer or of another loader, whose reset net still has room and whose clock leaf, or a leaf of the same branch, takes one more sink, all on ungated leaves of ``clk_core_regs`` (``eco/reload_pick.tcl`` on the fixed layouts of both revisions, which give the same picks). A first change that copied one register five times for each loader stopped in the round before any edit: ``metal: reload_prev_count0: clock leaf clknet_leaf_268_clk_core_regs has 8 sinks and no other leaf of branch clknet_7_52__leaf_clk_core_regs has room`` (133 MHz), and the same for ``clknet_leaf_223`` in the grade. One cluster holds one spare flop, so the five flops of a count come from five clusters, and the rounds take spares within 400 um, the census's largest distance, instead of the procedure's 200 um.

The change reader refused the first change file: its loop test followed the count's feedback through the registers. A loop through a register is sequential, so the test now stops at a register. The case ``metal_change_register_loop_good`` (a toggle register) is read and ``metal_change_loop_through_gates`` (a gate loop beside a register) is refused, with the reader's other cases in CI.

Build
-----

The machine was new, so every stage ran from an empty build folder at the commits of this record, stage by stage: the start layouts of both grades from synthesis (``make eco-final``, ``make grade-eco-final``), then the fixed, spare and reload layouts (``make -j2 reload-gds reload-eco-gds`` and the same with ``GRADE=150``). The start and fixed netlists of both grades match ``runs/release-netlists.md5`` (``OK`` for all eight). Alone, the base's detailed route took 3,769 s and its two ECO rounds 1,911 s and 1,409 s, with the grade's stages beside them at a lower priority.

The rounds
----------

========================= ================== ==================
Round                     ``occ_reload``     ``occ_eco_reload``
========================= ================== ==================
spares taken              57 and 2 diodes    57 and 1 diode
largest distance          292.2 um           292.2 um
nets routed, first        131                131
markers after it          8 (2 shorts)       12 (3 shorts)
nets routed, second       4                  6
markers after it          0                  0
kept nets changed         0                  0
clk_core setup, slow      +0.250 -> +0.255   +0.078 -> +0.076
hold, fast                +0.015 -> +0.015   +0.015 -> +0.015
========================= ================== ==================

Before routing, the change's worst paths had +0.605 ns of setup in ``occ_reload`` (the next-field loader's bit 4 through ``reload_next_idle_long``) and at least +0.129 ns of hold at the new flops' scan inputs. The first session's router left shorts on Metal2 between new nets and held wires that lie over the output pins of the spares: those pins were open, so the spare round's router could cross them. For example::

    violation type: Short
        srcs: net:u_loader_next/net9287 net:reload_prev_count3
        bbox = (1105.8200, 852.4550) - (1106.0200, 852.7450) on Layer Metal2

The round does not stop on such markers, and the first sign-off of both layouts failed on them (``lvs``: ``2 shorts: reload_prev_count3 ... with u_loader_next/net9287``, ``routing``: 3 shorts in the ECO revision). The rounds now have a second session (``metal_markers``) that routes both nets of every marker again with every other wire held and no antenna round, and the build stops if a marker is left. It left none in either revision.

Grade
-----

The grade's first change, in the plain order, left the candidate loader's path at -0.199 ns of setup before routing (bit 4's flop 390 um from the loader's idle load, with the idle term's gate 213 um off the line between them). The round stopped there, as it must. Its change now connects bit 4 and the idle term of every loader first, from registers picked near each loader's idle load, and the worst path through the change is +0.936 ns before routing (+0.932 ns in the ECO revision). Both grade rounds then stopped in the router's second pass, after spare diodes were taken for antenna violations, with ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker``. The 133 MHz rounds made the same second pass without the error. In the grade's base the first pass left 2 short markers, and the antenna check then named ``u_loader_next/return_row[2]``, a net that the change does not touch, beside ``reload_next_count3_d``; both took spare diodes, and the router stopped in the second pass with 4 nets to route. The same round at 8 threads instead of 4 stopped in the same place (``make reload-route GRADE=150 RELOAD_CORES=8``, not committed). We did not find the cause, and the grade's reload layouts are not built. The shorts come from held wires over the spares' open output pins. Routing such wires again in the round's first pass, as the spare round does for wires over new cells, would remove the shorts at their source and may keep the router out of the failing pass. It is not done.

Sign-off
--------

``make signoff-reload-part SIGNOFF_ARGS=--record`` at commit fcde9c6 signed off the two 133 MHz reload layouts side by side from 16:01, sign-off verdicts at 16:46 and the own checks, views and pictures done at 17:14, status 2 from the sign-off verdicts alone (a first sign-off on the layouts before the second routing session was stopped once its ``lvs`` had failed on the shorts)::

    SIGNOFF FAIL occ_reload (not signed off): 28 passed; failed: equiv, rtl; not applicable: rebuilt, levels, faults, record
    FAIL  equiv        5 of 6 items passed, 2203 s
            fail registers: 447 of 7436 registers' next states differ from the synthesised netlist: u_loader_cur.centre_far[0], ...
            note: 15 registers of the synthesised netlist have no partner: u_loader_cur.idle_count[0], u_loader_cur.idle_count[1], ...
            note: 15 registers of the final netlist have no partner: spare_x01y05_sdfrbpq_0, spare_x01y06_sdfrbpq_0, ...

``occ_eco_reload`` gave the same. Every other check passed in both: ``frozen`` (``base_layers``, placement, ports, pins, pin order and outline with 0 changes), ``routing``, ``drc``, ``lvs``, ``antenna``, ``slack`` (+0.255 and +0.076 ns setup at the slow corner, +0.015 ns hold), ``ir``, ``power``, ``bench`` and ``gatesim`` (all twelve runs on the synthesized and final netlists from four start states, ``late_row_no_pause`` among them), ``mutants`` (30 of 30) and ``coverage``. In ``equiv`` and ``rtl`` the outputs (186 of 186), clocks, resets and macro inputs are proved, and the next states of 447 registers are not, because the checker finds no partner for the counter's flops. The RTL's count resets to 16, and the spares hold bit 4 inverted because they reset to 0, so the two encodings differ. Those 447 registers are the loaders' centres, staging and window state that the reload steers.

As an experiment outside the repository, a copy of the ECO revision's configuration with the counter listed as ``[[retimed]]`` passed ``rtl`` on 20,000 random cycles (``note: not a full proof: 447 of 24247 compare points rest on 20000 random cycles``) and still failed ``equiv``, which has no random fallback. The way to a proof is an RTL count that resets to 0, as the spares do (the idle cycles still to wait, counted down), with the change and the rounds made again. That is left for the next change.

The own checks passed on both layouts: both sessions' kept wires (0 changed), the change-file cases, fill (0 of 161,921 fill cells changed), clock targets, the floorplan check (9 of 9) or the ECO revision's pin map, port slack and port budgets, scan shift through 9 chains with 7,439 scan flops all on chains, the four-state reset run with 56 free spare flops held at 0, and the trunk ``clk_core_regs`` at 209.374 fF against 209.356 fF in the spare base (coupling 82.022 against 82.026 fF) and 209.711 against 209.674 fF in the ECO revision. The stricter antenna deck gave 0 markers in the base and 32 in the ECO revision (8 for each of ``Ant.b`` on Metal4, Metal5, TopMetal1 and TopMetal2), none above a ratio of 220. The spare ECO revision's figure from the previous machine was 8 markers, and the 32 were not traced. The views checks passed at each corner (1,116 arcs within 10 ps), and the layout pictures mark 59 and 58 spares in use. The routed timing of the spares in use keeps at least +3.41 ns of setup and +0.133 ns of hold in ``occ_reload``.

CI
--

``.ci/run`` passed in a clean worktree of commit fcde9c6 with an empty HOME, beside the two sign-offs: 28 passed, 0 failed, in 1,053 s. It passed again on commit 1fec89f with nothing else running: 28 passed, 0 failed, in 876 s::

    failed steps: none
    28 passed, 0 failed
