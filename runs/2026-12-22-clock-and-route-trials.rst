Clock tree and global route trials
==================================

These trials ran on one placed database at REACH 8 (the working tree of commit 00a0b81 with the REACH change and unfinished sequencer and loader timing edits, which do not touch the clock network). Clock figures come from ``scripts/check_clocks.tcl`` at the slow, typical and fast corners with the placement estimate of parasitics.

Clock tree
----------

The first tree (buffers sg13g2_buf_2 to _8, 100 um between buffers, clusters of 8 within 60 um) missed both clock targets::

    CLOCK clk_core slow sinks  7145  insertion 3.544 ns (u_fbuf_prev_0/u_sram/A_CLK)  earliest 2.094 ns  skew 1.450 ns
    CLOCK clk_core fast sinks  7145  insertion 1.986 ns (u_fbuf_prev_0/u_sram/A_CLK)  earliest 0.997 ns  skew 0.989 ns
    GATE u_candwin/u_icg/u_gate               clock pin 1.650 ns,  625 flops 2.588 to 2.614 ns

The worst sinks are the SRAM in the north-west corner and its read registers. The path to them runs through 13 sg13g2_buf_16 stages of the H-tree (about 0.12 ns each) and then a repair buffer that drives an 840 um net (0.286 pF) to the leaf buffers under the north strip, which alone costs 0.69 ns. The clock input itself took 0.46 ns, because the outside driver (sg13g2_buf_4) saw the long net from the east edge to the tree's root.

======= ================================================ ============== ===================== =================
Trial   Change                                           Insertion slow Skew slow, typ, fast  Candidate window
======= ================================================ ============== ===================== =================
base    as above                                         3.544          1.450, 1.149, 0.989   2.588 to 2.614
A       obstruction-aware tree, balanced levels          3.544          1.450, 1.149, 0.989   2.588 to 2.614
B       A, buf_4 to buf_16, 150 um between buffers       3.323          1.461, 1.228, 1.084   2.289 to 2.323
C       B, clock wires estimated on Metal4, buf_8, _16   3.322          1.515, 1.245, 1.088   2.228 to 2.262
D       B, root buffers moved next to the clock pin      3.085          1.458, 1.225, 1.090   2.029 to 2.064
======= ================================================ ============== ===================== =================

Times are in ns. D is the flow's setting. Moving the clk_fab root to its pin as well raised the fabric insertion delay from 0.85 to 1.62 ns, because the feedthrough flops sit at mid height far from the north-edge pin, so only the clk_core root is moved. The insertion and skew targets (2.7 ns, 0.6 ns) are still missed. The spread comes from the far corner's long leaf net and from the gated window rows, whose flops arrive about 0.4 ns before the ungated ones.

Clock gate delay and buffer distance
------------------------------------

The gates hang on a tree of their own, so their flops arrived about 0.4 ns before the ungated ones. The tree stage now puts a chain of sg13g2_buf_2 ahead of each gate's clock pin, as many as the difference in mean arrival at the slow corner calls for (0.10 ns each). On the placed design of commit 871158c, with 150 um between buffers, that moved skew from 1.051, 0.859 and 0.748 ns to 0.751, 0.667 and 0.613 ns (slow, typical, fast), hold buffers from 2,105 to 716, and post-tree WNS from +0.068 to +0.598 ns.

The outline then grew with the growth allowance (commit f584bc9), and insertion delay rose to 3.001 ns. The trials below ran on that placed design:

======= ================================================ ============== ===================== ============ =========
Trial   Change                                           Insertion slow Skew slow, typ, fast  Hold buffers Tree WNS
======= ================================================ ============== ===================== ============ =========
E       150 um between buffers, gate delays truncated    3.001          0.898, 0.845, 0.797   1,185        +0.079
F       250 um                                           2.381          0.755, 0.652, 0.588   609          +0.302
G       350 um                                           2.241          0.781, 0.683, 0.616   433          +0.357
H       250 um, gate delays rounded                      2.381          0.739, 0.642, 0.584   528          +0.302
======= ================================================ ============== ===================== ============ =========

Times are in ns. Fewer, longer-spaced buffers shorten the tree, because a tree buffer costs more than the wire between two of them. H is the flow's setting. It meets the insertion target and the fast-corner skew, and misses skew by 0.14 ns at the slow corner and 0.04 ns at the typical one. The latest sinks are the north-west SRAM (2.381 ns) and the read registers under it and under the two south SRAMs of the stack (2.25 to 2.32 ns), where the tree cannot place buffers over the macros. The earliest are ungated ingest and window flops at 1.64 ns.

Global route
------------

The layer adjustments from the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left overflow through more than 40 extra iterations of the congestion loop in the stage, so that run was stopped. On the same database after the tree, with at most 30 extra iterations:

================================= =================================== ===============
Metal2, Metal3, Metal4, Metal5    Extra iterations until no overflow  Wire length (m)
================================= =================================== ===============
0.65, 0.5, 0.15, 0.15             overflow left after 12, stopped     none
0.35, 0.3, 0.15, 0.15             9                                   6.51
0.2, 0.2, 0.1, 0.1                7                                   6.31
================================= =================================== ===============

The flow uses 0.35, 0.3, 0.15 and 0.15, which routes with no overflow and keeps more Metal2 free for pin access than the flat setting.
