First pass towards GDS
======================

Commit 94b2f48 was built with ``make gds`` at 8 threads from an empty build folder. It reached detailed routing and antenna repair. No routed database was saved, because the route stage then still repaired antennas and rerouted before writing, and the session ended during that reroute. Nothing after routing ran: no final views, GDS, whole sign-off run, IR or DRC.

Through global route
--------------------

::

    AREA cells 787956 um2, macros 637649 um2, core 2316.96 x 1546.02 um (3.582 mm2), utilization 39.8% now and 46.0% with 28% growth, ratio 1.499
    EAST GAP 512.52 um, fabric band 205.92 um at 1.44 um pitch
    TIMING detail_place clk_core wns 0.419 tns 0.000 endpoints 22474
    TIMING cts clk_core wns 0.302 tns 0.000 endpoints 22474
    TIMING global_route clk_core wns -0.127 tns -0.127 endpoints 22474
    TIMING global_route clk_fab wns 1.695 tns 0.000 endpoints 546
    [INFO RSZ-0032] Inserted 528 hold buffers.
    Total          2873386        757822           26.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6619147 um

The only endpoint below zero at global route is ``u_seq/proj_target[4]`` to ``u_ingest/busy`` (24 stages). Global route's estimate reads worse than the tree stage's placement estimate, so the extracted figure was expected between the two. Global route does not repair timing (DRT-9419, commit 90ef22a).

``scripts/check_clocks.tcl`` after the tree::

    CLOCK clk_core slow sinks  7306  insertion 2.381 ns (u_fbuf_prev_0/u_sram/A_CLK)  earliest 1.643 ns  skew 0.739 ns
    CLOCK clk_core typ  sinks  7306  insertion 1.807 ns (u_fbuf_prev_0/u_sram/A_CLK)  earliest 1.165 ns  skew 0.642 ns
    CLOCK clk_core fast sinks  7306  insertion 1.466 ns (u_fbuf_prev_0/u_sram/A_CLK)  earliest 0.881 ns  skew 0.584 ns
    CLOCK clk_fab  slow sinks   138  insertion 0.962 ns  earliest 0.817 ns  skew 0.145 ns

``scripts/check_floorplan.tcl`` on the global-route database reads a utilization of 45.21% (cells 981,888 um2 without fill), within 2 points of 46%.

Detailed route
--------------

Markers after each of the 20 iterations, in order::

    43792 23491 23033 5943 2885 1779 1456 832 653 601 285 87 79 78 78 78 11 11 10 10

The iterations took 4 to 13 minutes each, about 2 hours in all, with 5.58 m of wire. The last 10 markers are Metal2 shorts and spacing. ``check_antennas`` then found 160 nets over the limit, and ``repair_antennas`` added 271 diodes. The router's rerun began again at 19,376 markers. Antenna repair is now a stage of its own that starts from the saved routed database (commit 464c0d9), with at most 10 router iterations a round.

Most markers in the first iterations were Metal2 shorts. Global route had left Metal2 with a 0.35 adjustment and the dense gather and window region packed at a placement density of 0.60, so the next things to try are a lower density in that region and the SRAM pair channels fenced for their wrappers, both judged at global route by overflow and at the first router iterations by marker count.

One trial of the lower density was made on commit a33e1a6 with a placement density of 0.50 in place of 0.60, and stopped after two router iterations. Placed WNS was +0.106 ns, +0.363 ns after the tree and -0.120 ns at global route, which had no overflow and 6.84 m of wire. The router's markers were 39,855 and 19,971 after the first two iterations, against 43,792 and 23,491 at 0.60, about 10 to 15% fewer. The setting was not changed on that one trial.

Netlist checks on the global-route database
--------------------------------------------

Sign-off's netlist checks were run on the global-route database with ``--only gatesim,size,structure,crossings,equiv,rtl``. They first stopped because a clock gate's delay buffer and its output net had the same name, which the written Verilog cannot hold (fixed in commit 6cff7cc, with a guard in the final stage in 46a2626). With those nets renamed in a copy of the database, all six checks passed::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    figures: synth_cells=40603 logic_cells=37932 registers=7426

On the netlist written from that copy, ``scripts/scan_shift.sh`` shifted patterns through all nine chains with no mismatch (chains 0 to 7 of 911 flops, chain 8 of 136), and ``scripts/xcheck.sh`` found ``ingest_ready``, ``res_valid``, ``res_data`` and ``fab_out`` known at every sampled edge after reset.
