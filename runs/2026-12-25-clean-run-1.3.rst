Clean run of release 1.3
========================

Release 1.3 is signed off by the two parts of ``make signoff``, each run alone from a clean clone of commit 51c92a0 into an empty build folder (``build/`` a link to an empty folder under /var/cache), with a copy of the locked limits and testbench beside the clone so that sign-off's ``lock`` check compares them. The 133 MHz part (``make signoff-spare-part SIGNOFF_ARGS=--record``) runs first and the grade's part (``make grade-signoff-spare-part SIGNOFF_ARGS=--record``) in a later session, from a second clone of the same commit. Each part rebuilds its grade's start layouts from synthesis, the two fixed layouts of release 1.2, and the two spare layouts, and then signs off the spare layouts side by side with their own checks, views and pictures. Placement stages run at 6 threads, routing stages at 12, the spare rounds at 4 and each sign-off at 4 cores, as in the stage-by-stage build.

The stage and sign-off inputs of 51c92a0 are those of 6c7fbc0, which built the stage-by-stage spare layouts: the commits between them change records, documents, the README and the picture step of ``eco/metal.mk``, which is not part of ``make signoff``.

133 MHz part
------------

The part started at 2026-12-25T21:31:44Z.

Grade part
----------

Not run yet.

Trace of the later capture clock
--------------------------------

In the 133 MHz spare layouts the worst hold fell from +0.037 to +0.015 ns (fast corner, ``shift``, scan link from ``u_window_next/win_vec[421]`` to ``u_addrgen/read_col_next[3]``) because the capture clock arrives 33 ps later. The trace read the sign-off and flow SPEF of ``occ_fix``, ``occ_spare``, ``occ_eco_fix`` and ``occ_eco_spare`` from the stage-by-stage build, the round's own SPEF before and after each session and its nets reports, and dumped the trunk and every shape within 3 um of it from the final databases and from ``spare.odb`` and ``spare_antenna.odb`` of ``occ_spare``. No sign-off, timing or routing was run for it.

The trunk's wire, pins and loads are the same in start and result, 19 segments and 12 vias on Metal2 to Metal5 with the same two pins. Its capacitance rose by coupling alone (``scripts/spef_coupling.py``, sign-off SPEF, typical corner)::

                                    before     after    change
    total                              161.277   209.356   +48.079
    ground                             161.277   127.330   -33.947
    coupling                             0.000    82.026   +82.026

Sign-off extracts once and scales by corner (slow 1.12, fast 0.88), and the flow's SPEF gives the same figures. The 203 fF of the spare round's record is the fast-corner load in sign-off's hold report, pins included. There the stage of ``clkbuf_0_clk_core_regs`` grows from 0.127 to 0.170 ns::

    occ_fix    1  160.5554  0.0217  0.0516  0.0724 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
               2   79.8807  0.0257  0.1267  0.1991 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
    occ_spare  1  202.8649  0.0218  0.0571  0.0800 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
               2   85.8970  0.0280  0.1697  0.2497 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)

The coupling comes from 19 nets that the round routed again. Seventeen were routed in the spare session, 16 because their wires crossed a new spare and one new tie net (``spare_x07y03_low``). Two were routed in the antenna session (``u_gather_prev_0/net9558`` for a diode, ``u_window_prev/net12280`` over a cell). The second antenna session changed none of them in ``occ_spare``. They now run on the Metal3 tracks on either side of the trunk at y 731.22 um, 0.22 um from it edge to edge, for 840 um in all. In ``occ_fix`` no wire on the trunk's layer comes nearer than 0.64 um.

============================ ============ ============ ============================
Neighbour (largest five)     Before (fF)  After (fF)   Run beside the trunk
============================ ============ ============ ============================
``u_gather_prev_1/net8679``  none         17.372       177.8 um, Metal3
``u_gather_prev_0/net9558``  none         11.710       88.0 + 31.9 um, Metal3
``u_gather_prev_0/net9478``  none         10.291       101.0 um, Metal3
``u_window_prev/net12183``   0.000        8.336        84.2 um, Metal3
``u_addrgen/net12495``       none         7.610        49.2 + 28.2 um, Metal3
============================ ============ ============ ============================

The trunk carries the tree builder's rule ``CTS_NDR_1``, which keeps the default width and doubles the spacing to 0.42 um on Metal2 to Metal5, with no shield. 38 of the 1,631 clock nets carry such a rule, all roots and upper levels. The flow asks for none (``flow/cts.tcl`` has no ``-apply_ndr``), so the rules come from the tree builder's default. The kit's extraction rules give lateral coupling only at the minimum spacing (Metal3 over substrate: 0.118 fF/um at 0.21 um, none from 0.42 um, where the side counts as fringe to ground). That is why the start shows no coupling on the trunk and the spare layout shows 82 fF with 34 fF less ground.

The held route (``eco/held_route.tcl``) makes each kept net special and copies its wire into special wires for the router. The copy carries the shapes but not the rule, so the router keeps only the default 0.21 um from them and reports no marker. We infer this from the results and the script. The router was not tested on it alone. The same holds for the rule nets as a whole, whose coupling in the flow's SPEF was 0.08 fF in the routed start, 12 fF after the late word round (which also uses the held route) and 602 fF in ``occ_spare``, on 28 of the 38 nets. The 150 MHz layouts show the same rise on the trunk (155 to 207 fF), while their worst hold rose. That change, and the effect on other paths through launch and capture trees, was not traced.

Hold still passes with margin in every mode and corner. The next step, not taken in this release, is a held route that keeps the rule's clearance around held rule nets (for example a keep-out of the extra 0.21 um around each held box) and a check in the round that fails when a rule net gains a neighbour nearer than its rule (review row SP6). The metal-only procedure uses the same held route, so ``doc/integration.rst`` (Clock wires) says what a fix must watch until then.
