150 MHz grade: RTL
==================

The grade's RTL is the frozen RTL with ``grade_150/rtl.patch`` applied, which ``make grade-rtl`` copies into ``build/occ_150/rtl``. Each change below answers a group of the census (``2026-12-24-census-150.rst``) or a path report of the trial placements. The grade's RTL freeze is commit 8ea9693.

Changes
-------

================================== ================================================================ ===================================================
Census group or path               Change                                                           Files
================================== ================================================================ ===================================================
``req_strobe`` to ``u_seq``,        ``req_strobe`` drives one flop, ``u_seq/request``. Stage Q works  ``occ_seq.sv``
-0.746 ns (ECO) and -0.034 (base)  on it one edge later with ``started``, ``cfg_error`` and the bank
                                   state registered beside it, so each decision is the one the
                                   request edge made before. The context of the next request is
                                   loaded from the raster's next state, pair 0 is issued straight
                                   from the port register and the counter takes pairs 1 to 7. The
                                   result pipe has 14 stages in place of 15, so the latency stays
                                   16. The window targets follow the issue one edge after pair 0.
column select, -0.612 ns           The column slot is registered one-hot at A2 (17 flops a lane and  ``occ_addrgen.sv``, ``occ_gather.sv``, ``occ.sv``
                                   field), so G1 starts at the AND gates. The census found the time
                                   in the decode and two repair buffers at 0.34 and 0.38 pF, and no
                                   delay cell on the path.
stage I, -0.234 ns                 The slot bounds of the candidate read depend on the context       ``occ_pkg.sv``, ``occ_seq.sv``, ``occ_candwin.sv``
                                   alone, so they are formed at Q and registered with ``iss_ctx``
                                   (``iss_bounds``). Stage I keeps the pair offsets and the clamp.
G2, +0.041 ns                      The row slot is registered one-hot at G1.                         ``occ_gather.sv``
stage T, +0.285 ns                 A distance agrees only when both absolute differences are below   ``occ_tester.sv``
                                   16, and then their low four bits decide, so the agreement no
                                   longer waits for the carry of the full sum.
``column_valid`` to the loaders,   Each window reduces its valid bits from the centre up beside its  ``occ_window.sv``, ``occ_candwin.sv``,
-0.408 ns at the tree (trial 3)    flops, and one wire reaches the loader's reload test.             ``occ_loader.sv``, ``occ.sv``
REACH 14 to 16                     Where ``LEAD + 1`` reaches 16, the loader waits for frame 0's      ``occ_loader.sv``
                                   width before it places positions ``LEAD`` and ``LEAD + 1``, and
                                   its frame-start test takes the frame's width.
================================== ================================================================ ===================================================

The SRAM paths (``read_enable`` to ``A_WEN`` with two delay cells, ``A_DOUT`` to ``read_data``) and the clock-gate enables were left to the flow. The grade clocks each SRAM one tree level above the leaf of its read registers (``sram_clock_feed_level`` in ``grade_150/settings.tcl``).

We checked on the locked bench that the grade keeps the block's behaviour. With ``tb/run.sh all`` at REACH 8, every log line of the twelve runs on the RTL of commit 8ea9693 came out the same as on the frozen RTL, the flag counts of the underrun zones included, apart from the simulator's own lines.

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

- The chain of 31 rebuffer cells on the loader's ``advance`` net was left by ``repair_timing`` at the placement. The same path read +0.094 ns before the repair. The grade removes such chains of 4 or more cells after the repairs at the placement and the tree and repairs again without buffering (``flow/rebuffer_chains.tcl``, ``rebuffer_chain_length``).
- In the third trial the worst path crossed from the window's valid flops to the loader on two ``nand4_1`` nets of 134 and 81 fF, with slews of 2.4 and 1.0 ns, and the window flops were clocked 0.38 ns after the loader's. Reducing inside the window moved the 45 bits' AND tree beside the flops.
- At commit 8ea9693 only one endpoint fails at the placement and at the tree. ``u_ingest/busy`` predicts ``ingest_ready`` from each loader's ``read_enable_next``, and at the tree that path ends in two ``nand3_1`` cells driving 112 and 71 fF (1.25 and 0.89 ns), which the repair without buffering left. Every other endpoint has at least 0.000 ns at the placement and +0.013 ns at the tree. We froze the RTL here and left this path to the repairs at global route and on the routed database.
