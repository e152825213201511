150 MHz grade: RTL
==================

The grade's RTL is the frozen RTL with ``grade_150/rtl.patch`` applied, which ``make grade-rtl`` copies into ``build/occ_150/rtl``. Each change below answers a group of the census (``2026-12-24-census-150.rst``) or a path report of the trial placements. The grade's RTL freeze is commit 8ea9693.

Changes
-------

- Request path, -0.746 ns in the ECO revision and -0.034 ns in the base (``occ_seq.sv``). ``req_strobe`` drives one flop, ``u_seq/request``. Stage Q works on it one edge later with ``started``, ``cfg_error`` and the bank state registered beside it, so each decision is the one that the request edge made before. The context of the next request is loaded from the raster's next state, pair 0 is issued straight from the port register and the counter takes pairs 1 to 7. The result pipe has 14 stages in place of 15, so the latency stays 16. The window targets follow the issue one edge after pair 0.
- Column select, -0.612 ns (``occ_addrgen.sv``, ``occ_gather.sv``, ``occ.sv``). The column slot is registered one-hot at A2, 17 flops for each lane and field, so G1 starts at the AND gates. The census found the time in the decode and two repair buffers at 0.34 and 0.38 pF, and no delay cell on the path.
- Stage I, -0.234 ns (``occ_pkg.sv``, ``occ_seq.sv``, ``occ_candwin.sv``). The slot bounds of the candidate read depend on the context alone, so they are formed at Q and registered with ``iss_ctx`` as ``iss_bounds``. Stage I keeps the pair offsets and the clamp.
- G2, +0.041 ns (``occ_gather.sv``). The row slot is registered one-hot at G1.
- Stage T, +0.285 ns (``occ_tester.sv``). A distance agrees only when both absolute differences are below 16, and then their low four bits decide, so the agreement no longer waits for the carry of the full sum.
- ``column_valid`` to the loaders, -0.408 ns at the tree of the third trial (``occ_window.sv``, ``occ_candwin.sv``, ``occ_loader.sv``, ``occ.sv``). Each window reduces its valid bits from the centre up beside its flops, and one wire reaches the loader's reload test.
- REACH 14 to 16 (``occ_loader.sv``). Where ``LEAD + 1`` reaches 16, the loader waits for frame 0's width before it places positions ``LEAD`` and ``LEAD + 1``, and its frame-start test takes the frame's width.

The SRAM paths (``read_enable`` to ``A_WEN`` with two delay cells, ``A_DOUT`` to ``read_data``) and the clock-gate enables were left to the flow. The grade clocks each SRAM one tree level above the leaf of its read registers (``sram_clock_feed_level`` in ``grade_150/settings.tcl``).

We checked on the locked bench that the grade keeps the block's behaviour. With ``tb/run.sh all`` at REACH 8, every log line of the twelve runs on the RTL of commit 8ea9693 came out the same as on the frozen RTL, the flag counts of the underrun zones included, apart from the simulator's own lines.

REACH 12 and 16
---------------

The twelve runs of the locked bench pass at REACH 12 and 16 on the grade's RTL of commit 8ea9693 (``build/occ_150/rtl``), each with a copy of the package whose ``OCC_REACH`` line was changed and with cases generated for that REACH into a build folder, and at REACH 8 on the committed cases. The frozen release RTL fails three of them at REACH 16 (``frames_late``, ``late_row`` and ``reset_core``, with 216, 38 and 238 failures). Before the window reduction of 8ea9693 changed the loader's ports, Yosys proved the loader with the REACH fix equivalent to the frozen one at leads 9 and 3, the projection and candidate loaders at REACH 8 (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``, ``equiv_status -assert``: 734 of 734 and 770 of 770 proven), and the same script reported 176 unproven at lead 15. That proof was not repeated on the loader of 8ea9693, whose reload test takes one reduced bit in place of the window's valid bits. The cases at REACH 12 and 16 came from the generator before ``late_row`` got its segment 5, and REACH 13 to 15 were not run on this RTL.

Trial placements
----------------

Each trial ran the flow from synthesis to the clock tree at 6.666 ns with scan, clock gates, the 5% derates and the 0.20 ns uncertainty, at 6 placement threads, in a trial folder of its own, on a copy of the RTL. The last row is the grade's own build of commit 8ea9693.

============================ ============= ============= ============== ===================================================
RTL                          Placed WNS    Placed TNS    Tree WNS       Worst path after the tree
                             (ns)          (ns)          (ns)
============================ ============= ============= ============== ===================================================
frozen RTL (empty patch)     -1.395 (GP)   not run       not run        global placement only
port register, bounds at Q,  -0.991        -1.500        not run        ``proj_target`` to ``u_loader_next/loading``, a
agreement compare                                                       chain of 31 ``buf_1`` rebuffer cells
and one-hot row slot         -0.681        -1.108        -0.342         ``u_loader_next/centre_index`` to ``loading``
and one-hot column slot,     -0.067        -0.615        -0.408         ``column_valid`` to ``u_loader_prev/next_rows``
loader fix
and window reductions        -0.957        -0.957        -0.997         ``cand_target`` to ``u_ingest/busy``, one endpoint
(8ea9693)
============================ ============= ============= ============== ===================================================

The stage reports of the trials named the paths::

    trial 1, detail place   -0.991  42  u_seq/proj_target[14]$_DFF_PN0_/Q -> u_loader_next/loading$_DFFE_PN0P_/D
    trial 2, tree           -0.342  43  u_loader_next/centre_index[1]$_DFFE_PN0P_/Q -> u_loader_next/loading$_DFFE_PN0P_/D
    trial 3, tree           -0.408  12  u_window_prev/g_row[1].column_valid[12]$_DFF_PN0_/Q -> u_loader_prev/next_rows[27]$_DFFE_PN0P_/D
         1    0.134    2.392    1.995    5.622 v u_loader_prev/_4039_/Y (sg13g2_nand4_1)
         1    0.081    1.012    1.475    7.097 ^ u_loader_prev/_4040_/Y (sg13g2_nand4_1)
    8ea9693, tree           -0.997  33  u_seq/cand_target[1]$_DFF_PN0_/Q -> u_ingest/busy$_DFF_PN0_/D

- The chain of 31 rebuffer cells on the loader's ``advance`` net was left by ``repair_timing`` at the placement. The same path read +0.094 ns before the repair. The grade removes such chains of 4 or more cells after the repairs at the placement and the tree and repairs again without buffering (``flow/rebuffer_chains.tcl``, ``rebuffer_chain_length``).
- In the third trial the worst path crossed from the window's valid flops to the loader on two ``nand4_1`` nets of 134 and 81 fF, with slews of 2.4 and 1.0 ns, and the window flops were clocked 0.38 ns after the loader's. Reducing inside the window moved the 45 bits' AND tree beside the flops.
- At commit 8ea9693 only one endpoint fails at the placement and at the tree. ``u_ingest/busy`` predicts ``ingest_ready`` from each loader's ``read_enable_next``, and at the tree that path ends in two ``nand3_1`` cells driving 112 and 71 fF (1.25 and 0.89 ns), which the repair without buffering left. Every other endpoint has at least 0.000 ns at the placement and +0.013 ns at the tree. We froze the RTL here and left this path to the repairs at global route and on the routed database.

Verification of the grade RTL
-----------------------------

We ran the function sign-off of the grade on its patched RTL (``build/occ_150/rtl``, ``grade_150/rtl.patch`` of commit 8ea9693) before and after a new ``late_row`` segment, with the same command both times::

    signoff run signoff/occ_150.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/occ_150_function

============================ ============================ ============================
Figure                       5d45c2f                      5985388 (segment 5)
============================ ============================ ============================
verdict                      SIGNOFF PARTIAL, 5 passed    SIGNOFF PARTIAL, 5 passed
bench                        16 of 16, latency 16, 8.00   16 of 16, latency 16, 8.00
mutants, all                 27 of 30 (90%)               28 of 30 (93.3%)
mutants, control             20 of 20 (100%)              20 of 20 (100%)
line coverage                700 of 700 (100%)            700 of 700 (100%)
branch coverage              245 of 246 (99.6%)           245 of 246 (99.6%)
============================ ============================ ============================

One more mutant of the draw was proved equivalent in both runs (``~read_enable`` of ``u_fbuf_prev_2``). The branch that is never taken is the ``test_mode`` arm of ``occ_rstsync``, as in the release. An earlier run at commit bf01c46, on the patch before the window valid reduction of 8ea9693, gave the same figures and the same three survivors.

Survivors
~~~~~~~~~

Mutant 9 holds ``read_col[col] && win_valid[col][row]`` of ``u_gather_prev_0`` at 1 for column slot 16 and row 0. Every read of row slot 0 (two rows up) through lane 0 of the previous field is then valid. Frame 2 of ``late_row`` makes a stale window entry beside a valid one only in the next field, so no run caught it. We added segment 5 to ``late_row``, which is frame 2 mirrored into the previous field: a 24x42 frame at alpha 255 with the negated pattern and previous-field rows 8, 18 and 28 held back in the same way. The mutant now fails ``late_row`` in the "either" zone, where an unflagged result must match the model::

    request 1944 at cycle 17052 (frame 0 position 1944, either): expected 040000107580, got 0200000f9780
    request 2904 at cycle 24732 (frame 0 position 2904, either): expected 040000100780, got 020000107580

We also tried the same fault on copies of the grade RTL outside the repository, in each previous-field gather port and at row slots 0 and 1. All four copies pass the committed ``late_row`` and fail with segment 5. The segment adds 4,032 requests, and ``late_row`` now takes 1.3 s of the 5.2 s of all twelve runs. The release's bench passes it as well (``signoff run signoff/occ.toml --only lock,design,bench``, 16 of 16).

Mutants 11 and 25 are equivalent, although the prover did not decide them within its time:

- Mutant 11 holds ``wide != limit + 9'd1`` at 0 in the row bounds, so ``row_above[0]`` is never set. That bit is set only when the block row is at least the frame height plus 2. The row of an issued request is always below the height of its frame, because a frame's size cannot change while the raster is in it except through a bad word, and once the error state is set no pair is issued.
- Mutant 25 holds ``iss_bounds`` bit 12 (``row_below[1]``) at 0. At block row 0 a candidate of row offset 1 then reads window row slot 1 in place of slot 2. The loader stages every column of block row 0 with rows 0, 0, 0, 1 and 2, so both slots hold row 0 from the same lookup and with the same valid bit.

As a further check both mutants were played on the five-frame picture with the mutant bench of the sign-off run (``+signoff_mutant=11`` and ``25``). Both end with ``BENCH PASS`` and the same 648,000 results as the RTL.

Picture and CI
~~~~~~~~~~~~~~

``make grade-picture`` at commit 5d45c2f took 2 min 12 s::

    results: 648000, labels none 639934 covered 2988 uncovered 5078 unreliable 0
    centre index wraps: 4
    FIGURE latency_cycles 16
    FIGURE subblock_cycles 8.00
    times: generation 60.1 s, bench build 19.2 s, simulation 52.2 s
    PASS picture: 5 frame(s) on the RTL

The labels are those of the release RTL. Note that ``tb/run.sh`` drives ``clk_core`` at 7.518 ns, which does not matter in a zero-delay run.

CI's step ``grade_150_function`` now runs ``mutants`` as well (commit cbb2b31). Alone on 5985388 the step took 174 s, against 13 s for the bench alone, at a load average of about 16 from other flow runs. The step runs in the grade's lane beside the release's steps, so even if the whole 161 s is added to the 650 to 750 s of earlier CI runs, CI stays near 15 minutes.

Not run
~~~~~~~

- gatesim and every layout and timing check, which ``--only`` leaves out
- the whole CI, and the release's mutants with segment 5
- a proof of mutants 11 and 25, which sign-off still counts as survivors

The verification plan's ``late_row`` entries now describe segment 5. With it the run has 14,208 requests, 1,458 covered, 1,437 uncovered, 11,313 none and 10 frame starts.
