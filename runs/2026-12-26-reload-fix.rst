Reload between sub-blocks of continuous traffic: the loader fix as a metal-only change
=====================================================================================

Every layout up to the spare layouts flags up to eight results that the must-not-flag bound covers when the raster enters a frame without a pause and rows 0 to 2 of a field complete shortly before the frame's first request. The loader's reload at a frame start needed no wait: once sub-block (0,0) had issued its last pair, the window was idle and at its target with rows 0 to 2 in, and a column staged earlier held an invalid entry in a row that the next sub-blocks do not read. The window stepped back by its lead while (1,0) shared the same centre, and the sub-blocks taken during the ``lead + 1`` column loads found it off their centre.

The fix makes the reload wait for more than 16 idle cycles in a row (``eco/reload.patch`` after ``eco/late_word.patch``, ``eco/reload_150.patch`` for the grade). Requests 8 to 16 cycles apart leave a loader idle for at most 9 cycles, so a frame entered without a pause is never reloaded, and after a pause of ``16*(REACH + 2)`` cycles the count and the reload still fit. The count is 16 after a reset, so the preload does not wait for it. The case ``frames_no_pause`` and its two variants in ``late_row_no_pause`` show the fault on the fixed RTL of both grades and pass on the reload RTL (``doc/verification.rst``, Known misses and Reload parts).

The change
----------

The spare layouts take the fix as a metal-only change, one for each grade (``eco/reload.change``, ``eco/reload_150.change``, written by ``eco/reload_change.py``). Each of the three loaders gets its count in 19 spare cells: five flops, with bit 4 stored inverted because a spare flop resets to 0, and 14 gates (2 ``nand2``, 3 ``nor2``, 4 ``nor2b``, 2 ``nand2b``, 3 ``xor2``). The generator checks the gates against the patch's counter in all 17 states with idle at 0 and 1, and fails on a wrong gate (``--break count2_d`` gives 25 differing states, CI step ``reload_change_cases``). The loads of the idle net inside the loader move to ``reload_<loader>_idle_long``, which is ``idle && idle_count[4]``. The loader reads its idle input only in the reload term, so moving these loads gives exactly the patch's function.

Every reset net inside the loaders already drives eight loads, the SDC's fanout limit. The counter flops therefore copy registers near the loader, of the sequencer or of another loader, whose reset net still has room and whose clock leaf, or a leaf of the same branch, takes one more sink, all on ungated leaves of ``clk_core_regs`` (``eco/reload_pick.tcl`` on the fixed layouts of both revisions, which give the same picks). A first change that copied one register five times for each loader stopped in the round before any edit: ``metal: reload_prev_count0: clock leaf clknet_leaf_268_clk_core_regs has 8 sinks and no other leaf of branch clknet_7_52__leaf_clk_core_regs has room`` (133 MHz), and the same for ``clknet_leaf_223`` in the grade. One cluster holds one spare flop, so the five flops of a count come from five clusters, and the rounds take spares within 400 um, the census's largest distance, instead of the procedure's 200 um.

The change reader refused the first change file: its loop test followed the count's feedback through the registers. A loop through a register is sequential, so the test now stops at a register. The case ``metal_change_register_loop_good`` (a toggle register) is read and ``metal_change_loop_through_gates`` (a gate loop beside a register) is refused, with the reader's other cases in CI.
