Census at 150 MHz
=================

We listed every clk_core endpoint of the release layout that fails at the 150 MHz grade's 6.666 ns, before any RTL change, and took apart the worst path of each register pair. An endpoint is listed when its setup slack is under +1.05 ns at 7.518 ns, which is under +0.198 ns at 6.666 ns. The list covers flip-flop data pins, clock-gate enables (``GATE`` of ``sg13g2_slgcp_1``), recovery at the asynchronous resets and the SRAM input pins.

Run
---

``make census`` ran at commit 749b5e9 on the dc35e34 release build, ``build/occ`` and ``build/occ_eco``, in 4 min 21 s at 4 threads. ``scripts/census.tcl`` reads ``final/occ.odb`` through ``flow/open.tcl`` as ``scripts/deep_paths.tcl`` does, with the SDC read twice around ``set_propagated_clock`` and ``occ.spef.slow``, whose C_UNIT already carries the 1.12 factor, with ``occ.spef.fast`` for the fast corner. The base is read with ``constraints/func.sdc`` and the ECO revision with its own ``eco/func.sdc`` (request input delay 4.1 ns). Each revision is read at ``CORE_PERIOD_NS`` 7.518 and 6.666. Setup is timed at the slow corner with the late derate of 1.05, and the window hold figures at both corners. ``scripts/census.py`` joins the runs and stops when the two periods list different endpoints or when the parts of a path do not add up to its arrival and to the period. It was seen to fail on ``tests/cases/census_setup_removed``, a group whose 6.666 ns report has its setup line removed.

The sessions' count of clk_core endpoints by check, and the join of the two periods::

    base 7.518 CENSUS class setup    endpoints  14575 worst   0.2397
    base 7.518 CENSUS class gate     endpoints     11 worst   0.3972
    base 7.518 CENSUS class recovery endpoints   1565 worst   3.5462
    base 7.518 CENSUS class macro    endpoints    531 worst   0.2631
    base 7.518 CENSUS class output   endpoints     58 worst   1.1448
    base 7.518 CENSUS endpoints 398 groups 46
    eco 7.518 CENSUS endpoints 438 groups 55
    base: 398 endpoints in 46 groups, release minus grade slack 0.8519 to 0.8520

Both periods list the same endpoints, and every slack moves by the period difference. No recovery check and no output comes near the limit.

Groups
------

A group is a launch and capture register pair, named by instance path and register base name with the bit index stripped. Below, pairs that differ only in the field (``prev``, ``cur``, ``next``) or the gather copy are merged. The ECO revision adds 40 request endpoints and lists every other group with the same figures as the base.

===================================================================== ========= ======== ========
Group                                                                 Endpoints 7.518 ns 6.666 ns
===================================================================== ========= ======== ========
``req_strobe`` to ``u_seq/*``, ECO revision at 4.1 ns                 80        +0.106   -0.746
``u_addrgen/read_col_*`` to ``u_gather_*/row_vec``, ``row_valid``     205       +0.240   -0.612
``u_loader_*/read_enable`` to SRAM ``A_WEN``, ``A_MEN``               4         +0.263   -0.589
``u_loader_*/stage_full`` to the window clock gates                   10        +0.397   -0.455
``u_seq/iss_ctx`` to ``u_candwin/pair_cand``, ``pair_ctx`` (stage I)  45        +0.618   -0.234
SRAM ``A_DOUT`` to ``u_fbuf_*/read_data``                             30        +0.703   -0.149
``u_window_*`` ``column_valid`` to ``u_loader_*``                     19        +0.709   -0.143
``u_seq/cand_target`` to the candidate window clock gate              1         +0.718   -0.134
``ingest_data`` to ``u_ingest/busy``, ``cfg_error``                   2         +0.746   -0.106
``req_strobe`` to ``u_seq/*``, base at 3.4 ns                         40        +0.818   -0.034
``slot_busy``, ``proj_target``, ``next_frame`` to ``u_loader_*``      41        +0.830   -0.022
``u_gather_*/row_slot`` to ``entry_vec`` (G2)                         1         +0.893   +0.041
===================================================================== ========= ======== ========

The base lists 398 endpoints and the ECO revision 438. Stage T (``align_cand`` to ``test_agree_prev``) is not listed. It reads +1.137 ns at 7.518 ns and +0.285 ns at 6.666 ns.

Worst paths
-----------

Each row is the worst path of a group at 6.666 ns, in ns. The launch column is the clock insertion at the launch flip-flop, or for a port the insertion at the reference flip-flop plus the input delay. The first-cell column is clock-to-Q, the SRAM access or the input port. Repair buffers are the ``sg13g2_buf_*`` cells that repair inserted, and the hold cells are ``sg13g2_dlygate4sd3_1``. Capture insertion and CRPR are credits, and the uncertainty is 0.200 ns on every row.

=================== ====== ===== ========== ========== ========= ===== ===== ======= ===== ======
Group               Launch First Logic      Repair     Hold      Wires Setup Capture CRPR  Slack
                                 (cells)    buffers    cells
=================== ====== ===== ========== ========== ========= ===== ===== ======= ===== ======
request, ECO        5.955  0.008 0.681 (4)  1.773 (6)  0         0.124 0.374 1.704   0     -0.746
column select       1.878  0.363 2.858 (7)  3.124 (4)  0         0.378 0.330 1.757   0.096 -0.612
SRAM ``A_WEN``      1.875  0.527 1.931 (8)  1.535 (4)  2.467 (2) 0.272 0.450 1.908   0.095 -0.589
window clock gate   1.835  0.329 1.450 (3)  3.506 (8)  0         0.184 0.420 0.801   0     -0.455
stage I             1.878  0.434 2.898 (18) 2.659 (10) 0         0.127 0.462 1.714   0.044 -0.234
SRAM read           1.917  5.603 0          0.488 (2)  0         0.022 0.348 1.670   0.094 -0.150
``column_valid``    1.960  0.380 3.128 (11) 2.331 (6)  0         0.110 0.358 1.658   0     -0.143
candidate gate      1.854  0.427 1.885 (13) 2.812 (6)  0         0.200 0.274 0.852   0     -0.134
ingest              4.855  0.005 1.883 (10) 0.566 (2)  0.599 (1) 0.027 0.340 1.703   0     -0.106
loader              1.883  0.311 3.656 (12) 1.379 (2)  0.611 (1) 0.051 0.351 1.674   0.081 -0.022
G2                  1.915  0.379 4.015 (4)  1.259 (2)  0         0.153 0.497 1.698   0.095 +0.041
=================== ====== ===== ========== ========== ========= ===== ===== ======= ===== ======

Report lines of the two worst groups at 7.518 ns::

    1    0.0880    1.2012    0.9947    3.4895 v u_gather_prev_0/_3366_/Y (sg13g2_nand3_1)
    4    0.2120    1.3693    1.1336    5.2902 ^ u_gather_prev_0/_3417_/Y (sg13g2_nor2_2)
    8    0.3390    1.0699    1.1854    6.5488 ^ u_gather_prev_0/gain8400/X (sg13g2_buf_2)
    8    0.3844    1.2197    1.2021    7.8179 ^ u_gather_prev_0/gain8390/X (sg13g2_buf_2)
                              4.1000    5.9554 ^ input external delay
    5    0.1122    0.3641    0.3836    6.1499 ^ u_seq/gain12655/X (sg13g2_buf_2)

Column select and window hold
-----------------------------

The column select of this build carries no hold delay cells. Its worst path is the decode of ``read_col`` (``sg13g2_nand3_1`` at 88 fF and ``sg13g2_nor2_2`` at 212 fF) followed by two ``sg13g2_buf_2`` repair buffers at 0.34 and 0.38 pF, whose slews of 1.1 to 1.2 ns take 4.5 ns of the path. The AND-OR tail into ``row_vec`` takes 0.64 ns. Not one of the 15,853 cells in the fan-in of the 360 ``row_vec`` flip-flops is a delay cell.

The one-gate hold path from ``win_vec`` into ``row_vec`` meets hold without delay cells. The window flip-flops, which are clocked through the row clock gates, already see the same clock as the gather flip-flops.

=============================================== ============ ============
Figure (7.518 ns)                               Slow corner  Fast corner
=============================================== ============ ============
hold, ``win_vec`` to ``row_vec``, worst         +0.505       +0.151
setup, ``win_vec`` to ``row_vec``, worst        +3.951       +6.109
hold, ``u_loader_*/stage_vec`` to ``win_vec``   +0.210       +0.039
clock arrival, ``win_vec`` (3,060), mean        1.833, 1.840 0.816, 0.817
clock arrival, ``row_vec`` (360), mean          1.829-1.841  0.821-0.823
=============================================== ============ ============

A later window clock is therefore not needed, and it would break hold into ``win_vec``, which keeps only 0.039 ns at the fast corner. The column select has to be fixed in its select tree.

Fixes
-----

Each fix is sized to leave about 0.2 ns at 6.666 ns, so the gain needed is the slack at 6.666 ns less 0.2 ns.

- Request path (RTL, needs 0.95 ns). A port register with one load takes ``req_strobe``, placed where the request pins of both revisions are near. The state updates are taken from it one edge later and the result pipe is one stage shorter, so the latency stays 16. The port path is then the 4.1 ns budget, the pin buffer and one wire, and the tree to about 80 flip-flop inputs gets a full cycle. Hold at the fast corner with the 0.0 ns minimum input delay must be checked on the new register.
- Column select (RTL, needs 0.81 ns). The decoded one-hot column select is registered in ``u_addrgen`` at A2, one copy for each gather, and fanned out from those flip-flops within the fanout limit. The decode (2.1 ns) and the ``sg13g2_buf_2`` pair (2.4 ns) leave G1. The window clock stays where it is.
- SRAM ``A_WEN`` and ``A_MEN`` (RTL and flow, needs 0.79 ns). ``occ_fbuf`` forms both pins combinationally from the read and write enables. They are registered in ``occ_fbuf`` from the enables of the cycle before (``read_enable_next`` exists at the top), with the flip-flops placed at the pins and clocked from the SRAM's own clock buffer. Hold is then met by the shared clock branch, and the two delay cells (2.47 ns) and the logic leave the path.
- Clock-gate enables of the window rows (RTL, needs 0.66 ns). The gate clock arrives 1.03 ns before the launch clock. Each row's enable is formed one edge earlier from the next value of ``stage_full`` and registered beside its gate with one load, which removes the 8 repair buffers (3.51 ns). A later gate clock would also delay the window flip-flops and break hold into ``win_vec``, so it is not used.
- Clock-gate enable of the candidate window (RTL, needs 0.33 ns). The same registered enable, formed from the next value of ``cand_target``.
- Stage I (RTL, needs 0.43 ns). The bound flags of the row clamp depend only on ``row`` and ``height``, so they are formed at Q and registered with ``iss_ctx``. Only the row offset and the clamp select remain in I.
- SRAM reads (flow, needs 0.35 ns). The ``read_data`` flip-flops are placed at the ``A_DOUT`` pins, so that the pin nets stay under the 64 fF limit without the two buffers (0.49 ns).
- ``column_valid`` to the loaders (RTL, needs 0.34 ns). The loaders reduce the window's ``column_valid`` through 11 gates and 6 repair buffers. The reduction is registered inside ``u_window_*`` and the loader takes the registered flag.
- Ingest (flow, needs 0.31 ns). The delay cell (0.60 ns) on the ``busy`` path goes onto the branch that needs it for hold, off the shared net.
- Loaders from ``slot_busy`` and ``proj_target`` and the base request path (flow, need 0.18 to 0.23 ns). The ``slot_busy`` path carries a delay cell (0.61 ns) that is moved off it in the same way. The rest is left to setup repair at the grade's period.
- G2 (flow, needs 0.16 ns). Four cells take 4.0 ns because they drive long nets, and setup repair at the grade's period resizes them.
- Stage T is not listed. Moving the ``thr_agree`` compare into D would give it margin but is not needed at 6.666 ns.

Not checked
-----------

- Hold was timed only for ``win_vec`` into ``row_vec`` and into ``win_vec``. It was not timed at the SRAM inputs, so the claim that the delay cells on ``A_WEN`` and ``A_MEN`` exist for hold there is not confirmed.
- The SDC is read before the SPEF, as in ``scripts/deep_paths.tcl``. Port delays are referenced to the register nearest the mean clock arrival, and with the SPEF read first another register can be chosen, which moves the port paths (request, ingest) by some tens of picoseconds. Sign-off reads the SPEF first, so its figures for those groups can differ from these.
- The fixes are sized from these paths and none was tried. Where a fix moves a path into the next stage, the slack of that stage was not measured.
- Only the worst path of each pair was taken apart. The hold paths and the fast corner were not included in the census itself.
