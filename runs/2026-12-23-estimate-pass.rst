Estimate pass
=============

The closure pass (``2026-12-23-closure-pass.rst``) left setup at -0.763 ns on the window-to-gather select paths, 17 slew and 18 capacitance violators and a clock insertion delay of 2.825 ns. Global route had put those select paths at +0.050 ns, so the flow was acting on estimates that sign-off does not share. This pass finds the size of that gap, scales the estimates to it, and changes the ECO round so that its repairs hold on the routed wires.

Estimate against extraction
---------------------------

The final database of the closure pass was read in one session with the placement estimate of every signal net and then with the final SPEF at nominal capacitance. The same was done for the global-route estimate on ``global_route.odb``. The ratio is extracted wire capacitance over the estimate, summed over the nets in each band of estimated capacitance:

============== ====== ============= ===========================
Estimate (fF)  Nets   Placement     Global route
============== ====== ============= ===========================
under 5        36,691 1.090         0.541
5 to 20        8,763  1.151         0.854
20 to 50       2,518  1.150         1.036
50 to 100      1,749  1.149         1.066
100 to 200     2,194  1.102         1.184
over 200       1,112  1.216         1.309
============== ====== ============= ===========================

On top of this sign-off takes 1.12 times the extracted capacitance at the slow corner, so the flow's repairs saw about 1.29 times less wire load than sign-off on the nets that matter for setup and slew. The worst select net, ``u_gather_next_1/_0137_``, was estimated at 111 fF and extracted at 166 fF. Nets into and out of the SRAMs are worse. Their wires go round the macros, and ``write_enable[3]`` was estimated at 27 fF and extracted at 162 fF.

The flow now scales the platform's wire and layer capacitance by 1.30 at the slow corner in every stage (``wire_capacitance_scale`` in ``flow/settings.tcl``, applied by ``set_wire_parasitics`` in ``flow/open.tcl``). The fast corner keeps the platform's values, so hold repair is not made optimistic.

ECO round on the old base
-------------------------

Before the full run, the changed ECO round was tried on the closure pass's routed database (flow of 5e5b6b4 up to the antenna stage, with only ``flow/eco.tcl`` and the ECO stages changed, at 12 threads). The closure pass's round had reported +0.065 ns after its repair and read -0.763 ns once routed. Its repair swapped pins on 6 cells, and a swap re-estimates the unchanged wire from its Steiner tree. Without pin swaps and with a 0.10 ns margin the round read +0.123 ns after repair and +0.086 ns once routed and extracted, and a second round on the first one's wires gave +0.119 ns. ``signoff run --only timing`` on that database agreed::

    figures: period_ns=7.518 setup_slack_ns=0.11904 hold_slack_ns=0.029997
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_fbuf_cur_2/u_sram/A_DOUT[44] 114.3 fF (at most 64), gain10714/X 346.4 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_loader_cur/gain8263/A 2.662 ns (at most 2.507)

``repair_design`` had visited those 13 nets in the second round and passed them, since it judges a net by its Steiner estimate once it has touched it. The round now gives each violator read on the routed wires a stronger driver of the same function or, where the driver is an SRAM or has no stronger variant, a buffer beside the driver, and a buffer beside an SRAM input whose slew is over. In a trial session on that database this cleared all 13 (3 drivers upsized, 10 buffers). ``insert_buffer`` crashed with signal 11 when it named the new cell itself, so the round names each one.

These trials were not carried further, because the old base keeps the 100 um clock buffer spacing and its insertion miss.

Full run
--------

The flow of commit 8c2c3fa was built with ``make gds`` into an empty build folder, with the synthesis netlist of the closure pass (its inputs are unchanged), placement stages at 6 threads and routing stages at 12. Beside the estimate scaling it puts clock buffers every 200 um instead of 100, lets repair cells named inside a fenced module join its fence, and runs two ECO rounds. Detailed routing shared the machine with the ECO trial above for most of its run.

============== ======== =================================================================
Stage          Time (s) Result
============== ======== =================================================================
floorplan      6        as before
global_place   95       WNS -0.543 ns (ideal clocks, scaled estimate)
detail_place   18       WNS -0.031 ns
cts            56       WNS +0.007 ns, 168 buffers on 107 nets over 1000 um, 334 hold buffers
global_route   419      0 overflow, WNS -0.734 ns before and -0.134 ns after repair, 152 hold buffers
detail_route   3,350    4 markers after 21 iterations, 5.849 m of wire
antenna        60       routed WNS +0.253 ns, extracted with the corners' capacitance
eco            2,019    see below
eco2           1,522    see below
final          63       SPEF and netlist, then ``make gds`` in 7 s
============== ======== =================================================================

The routed slack is now better than the global-route figure, where before it was 0.9 ns worse. Detailed routing's markers after each iteration were::

    39571 18976 17822 3188 1497 552 175 106 47 45 19 19 8 8 4 4 4 4 4 4 4

The first ECO round fixed 21 violators on the routed wires (6 drivers upsized, 15 buffers), then repaired design rules (13 buffers), found no setup endpoint within its margin and 3 hold endpoints, and put 427 diodes on 188 nets::

    cells added 458, resized 6, moved 6, removed 0
    nets routed again 249, removed 0
    nets kept 52871 of 53899, kept nets whose wires changed 1028
    router iterations 20, markers 2, antenna rounds 0 of 0, antenna nets 17 before and 17 after

    check        corner wns_before tns_before     ends  wns_after  tns_after     ends
    setup        slow        0.253      0.000        0      0.257      0.000        0
    setup        fast        2.522      0.000        0      2.523      0.000        0
    hold         slow       -0.084     -0.084        1      0.211      0.000        0
    hold         fast       -0.079     -0.088        2      0.013      0.000        0
    slew         all            13          -        -          0
    capacitance  all            14          -        -          0

The second round found no violator on the routed wires and nothing for setup, added 3 hold buffers against the fast corner's +0.013 ns, and routed the 2 markers' nets and the 17 antenna nets (36 cells added, 24 nets routed, one antenna round for the last net)::

    check        corner wns_before tns_before     ends  wns_after  tns_after     ends
    setup        slow        0.257      0.000        0      0.262      0.000        0
    hold         fast        0.013      0.000        0      0.033      0.000        0
    slew         all             0          -        -          0
    capacitance  all             0          -        -          0

Its router took ``1028 140 98 24 24 5 5 4 4 3 2 2 0`` markers to zero, and the antenna round ``96 14 23 10 10 0``.

Sign-off of the base
--------------------

``make signoff-base SIGNOFF_ARGS=--record`` at commit 70227c7 (sign-off -j 8, 1,797 s for the DRC deck, the longest check)::

    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fbuf_prev_0/u_sram/A_DOUT[17] 64.58 fF (at most 64)
    PASS  slack        39 of 39 items passed
    figures: period_ns=7.518 setup_slack_ns=0.26175 hold_slack_ns=0.032963
    SIGNOFF FAIL occ (not signed off): 28 passed; failed: electrical

The one pin is an SRAM output 0.9% over its limit. The round's own extraction read it within the limit, and the round's targeted fixes take only violators, so it had no margin. It is in ``signoff/pending``, and ``signoff run --only electrical,slack`` then read it as open. The own checks on the same build all passed::

    CLOCK clk_core slow sinks  7306  insertion 2.433 ns skew 0.421 ns
    check_floorplan: 9 passed, 0 failed
    south-east quarter: 65.0% free, 1529 decision cells
    PASS scan_shift: 9 chains shift from scan_in to scan_out on build/occ/final/occ.v
    antenna: 0 markers, 0 above a ratio of 220

The insertion figure is the script's placement estimate with the late derate. With the final SPEF of each corner it reads 2.145 ns. The closure pass read 2.825 ns by the same script.

============================ ============ ============
Figure (sign-off)            Closure pass Estimate pass
============================ ============ ============
Setup, slow (ns)             -0.763       +0.262
Hold, worst (ns)             +0.020       +0.033
Slew violators, slow         17           0
Capacitance violators, slow  18           1
Cell area (um2)              1,019,539    1,009,278
Power, typical (mW)          63.0         60.4
Clock insertion, own (ns)    2.825        2.433
============================ ============ ============

ECO revision
------------

``make eco-gds`` on this base took 422 s for the round (router markers ``297 125 121 13 13 0``)::

    cells added 2, resized 0, moved 50, removed 0
    nets routed again 102, removed 0
    nets kept 53996 of 54051, kept nets whose wires changed 55

``eco/frozen_except.py`` rewrote the except list (50 cells), and the cell bound is now 3% of the base's 55,617 standard-cell instances (1,668). ``make signoff-eco SIGNOFF_ARGS=--record`` at commit c9b580b: every check passed but electrical, on the base's one SRAM output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fbuf_prev_0/u_sram/A_DOUT[17] 64.58 fF (at most 64)
    SIGNOFF FAIL occ_eco (not signed off): 29 passed; failed: electrical

Its pending row was added after the run had started. The views of both revisions passed ``make check-views`` (1,116 arcs within 10 ps). The kept-wire and clock checks of the revision did not run, because a third ECO round, committed during the run and withdrawn after, made their make call rebuild the base.

``eco/port_slack.tcl`` on the revision's final database with the final SPEF of each corner reads req_strobe at -0.001 ns at the slow corner, +1.271 ns at typical and +1.997 ns at fast, and the result ports at +2.791, +3.039 and +3.161 ns. Sign-off, with the revision's 4.1 ns entry applied to ``req_strobe``, reads +0.061 ns on the same paths (``u_seq/col[1]``). The two differ by 62 ps, and the cause was not traced. The port script's figure is a miss by 1 ps.

Held wires
----------

The round's router also changes wires of nets that it was not given. A route that held every kept net was tried on the revision's round: each held net was made special with its wire copied into special shapes, its stored pin access points cleared and its wire detached from the net for the route. It kept all 54,687 held wires unchanged and routed the 239 nets of that trial, but 70 markers were left (64 Metal2 shorts, 3 spacing, 3 Metal4 shorts) between 35 rerouted and 36 kept nets, where kept Metal2 wires cover the new and moved cells' pins. A second call in the same session reported each marker twice, since the router keeps its state between calls. The trial was not taken into the flow, and the kept-wire check of the revision stays open.

Not run
-------

A third ECO round (``flow/eco_margin.tcl``, commit 99cdef0) judged the violators with 3% more capacitance at the slow corner. It put one buffer on the SRAM output and 3 more from ``repair_design``, then stopped on its own check::

    Error: eco.tcl, 483 eco: net u_gather_next_1/net13975 has no guides after the incremental global route

It was reverted (1a70eae), and the miss stays pending after this one attempt. ``make signoff`` did not run as one command, and ``signoff run --release`` did not run.

Continuous integration
----------------------

``.ci/run`` on commit e007eb7, in a clean worktree with an empty HOME, took about 15 minutes and ended::

    failed steps: none
    5 passed, 0 failed
