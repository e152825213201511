Global route trials for closure
===============================

We changed the flow at the causes that the first routed pass (commit 3258ec8) showed, and judged the placement and routing-resource choices at global route before one detailed route. Every trial started from the same synthesized netlist and ran at 6 threads. Global placement, detailed placement and the tree are repeatable at that count: the commit 3fe4144 build gave byte-identical ``global_place.odb``, ``placed.odb`` and ``cts.odb`` to the trial that it copies.

Changes common to every trial
-----------------------------

- Global placement sees the pins (``-skip_io`` removed), so port registers and buffers are pulled to their edges.
- The tree builds with a buffer distance of 100 um in place of 250, and a post-pass splits any clock net over the fanout of 8 by bisection of its loads. Only ``clknet_0_clk_fab`` (16 loads) needed it; the window clock's root now drives 8 or fewer.
- Each SRAM clock buffer stands at the SRAM clock pin, no longer beside the leaf buffer.
- ``repair_design`` runs after the tree with a maximum wire length, and at global route ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run on the router's parasitics, with ``detailed_placement`` between ``global_route -start_incremental`` and ``-end_incremental`` after each. The earlier stop (DRT-9419) came from a timing repair on buffers that ``repair_design`` had added and nothing had legalized.
- An ``sg13g2_antennanp`` stands beside every SRAM signal input that is not tied (531 diodes), placed before global routing.

Trials
------

========================================= ========= =========== =============== =============== ================= ===========================
Trial                                     Density   Wire limit  Adjustments     Tree WNS (ns)   Extra GRT iters   Result
========================================= ========= =========== =============== =============== ================= ===========================
A1                                        0.50      400 um      0.65/0.5/0.15   +0.059          over 10           stopped, not converging
B1                                        0.42      400 um      0.65/0.5/0.15   -0.083          over 10           stopped, not converging
A2, B2                                    as above  400 um      0.45/0.3/0.15   as above        10 and 14         stopped, not converging
A3                                        0.50      400 um      0.35/0.15/0.05  +0.059          over 13           stopped
B3                                        0.42      400 um      0.35/0.15/0.05  -0.083          18                0 overflow, WNS -0.558, 7.80 m wire
B4 (A3 tree, no SRAM diodes)              0.50      400 um      0.35/0.15/0.05  +0.059          over 8            stopped
A5                                        0.50      1000 um     0.35/0.15/0.05  +0.103          3 (8 in 3fe4144)  0 overflow, WNS +0.053, 6.93 m wire
B5 (A5 tree)                              0.50      1000 um     0.45/0.3/0.15   +0.103          16                0 overflow, WNS +0.130, 7.10 m wire; repair then failed (GRT-0232)
========================================= ========= =========== =============== =============== ================= ===========================

Adjustments are the reductions on Metal2, Metal3 and Metal4/Metal5 (the last is Metal5 where it differs). WNS is clk_core setup at the slow corner from the router's parasitics before repair; wire is the router's total wirelength. Each extra iteration took 20 to 40 s in the stopped trials, against 3 to 4 s in A5.

A wire limit of 400 um was the first one tried, from a ``sg13g2_buf_2`` at the slow corner, whose output slew is 0.25 ns over 400 um of wire. It made ``repair_design`` after the tree put 6,889 buffers on 3,019 nets (7,728 on 3,150 at 0.42), most of them on the window-to-gather nets inside the crowded region. Global route then needed far more iterations to clear overflow, and B3, the one that finished, had 12% more wire and 0.6 ns less slack than A5. At 1000 um (``buf_2`` 0.57 ns, ``buf_1`` 1.13 ns, both within half of the kit's 2.5 ns limit) the tree stage added 164 buffers on 105 nets. The SRAM diodes were not the cause: B4 lacked them and still did not converge.

Density 0.42 spread the window and gather cells further and cost 0.14 ns at the tree against 0.50. We kept 0.50.

The higher layer reductions of B5 moved 9% of the Metal2 and Metal3 demand up (Metal2 191,604 against 211,444, Metal3 297,895 against 328,403), which is what the router's markers needed. But ``repair_design`` at global route sat for over 20 minutes in the incremental router and the route after it ended in GRT-0232. We kept the first pass's reductions.

::

    B5  Metal2  437207  191604  43.82%   Metal3  643433  297895  46.30%
    A5  Metal2  494892  211444  42.73%   Metal3  807737  328403  40.66%
    B5  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The logs of A1 and B1 were overwritten by the later trials, so only their iteration counts, read while they ran, are given here.
