Spare cells in the four fixed layouts
=====================================

The four fixed layouts of release 1.2 get spare cells in one all-layer round on each final database, so that a later fix of a few gates changes only metal and via masks. The starts are the fixed layouts of the clean run of commit 8275a63 (``runs/2026-12-25-clean-run-1.2.rst``), whose flow inputs equal those of release 1.2 (b02b867). Their final netlists match the checksums that ``runs/release-netlists.md5`` now holds for them (``make spare-check-start`` and ``make grade-spare-check-start``: four times ``OK``). The rounds ran stage by stage in one build folder at ``SPARE_CORES`` 4, four at a time.

The round
---------

``eco/spare.tcl`` is the edits file of ``flow/eco.tcl``, the same for all four databases. It reads the start's extracted SPEF ahead of the layout's own SDC, finds the rows, the SRAMs with their 5 um halos, the fence regions and the fabric pins by query, and cuts the core into 200 x 200 um tiles from its lower left corner. A tile belongs to the standard-cell area when at least a third of it is rows outside the SRAMs and halos, the decision fence and the fabric band's keep-out (the span of the fabric pins widened by 10 um, over the core's height). That gives 71 tiles in every layout. The other 25 are the east column under the band, the slivers beside and between the SRAMs and the top row beside the north strip (under 11,514 um2 each).

Each cluster holds the plan's 21 cells (``doc/integration.rst``, Spare layouts). They are placed widest first, one at a time, on the free site of their tile within 90 um of its centre with the lowest score: the distance from the centre in um plus 4 um for each Metal1 or Metal2 shape that covers a site under the cell. Sites under a clock net or under a net of a path within 0.20 ns of setup at the slow corner or 0.08 ns of hold at the fast corner are closed. No start cell moves: the legalizer runs with every start cell locked and moved none of the 1,491 spares. Inputs go to the cluster's ``spare_<tile>_low`` or ``_high`` net, the flop's reset and clock to low, and outputs stay open. The supply pins are connected before the cells and tie nets are made ``dont_touch``.

Nets whose Metal1 or Metal2 wire covers a spare are routed again with the held route, every other wire held (``eco/held_route.tcl``). The scoring kept these to 663 to 719 nets a layout, against the 2,500 to 3,000 that the plan estimated from the late word round, and the mean cell lies 21 um from its tile's centre. A second session (``eco/spare_antenna.tcl``) repairs antennas on the routed wires with diodes and routes their nets and the nets of any router marker the same way. In the 133 MHz layouts a third session takes what the second leaves (below).

Attempts
--------

- Clusters in every tile with any free row gave 82 clusters, 1,722 cells, above the 3% limit of ECO cells in both grades (1,617 and 1,668 of the fixed starts). The tile rule above keeps 71 clusters, 1,491 cells, in line with the plan's 65 to 70.
- The first full rounds stopped at their end on a parse error, because ``flow/eco.tcl`` changed while they ran (OpenSTA's ``source`` reads a script a command at a time). They ran again on the unchanged file.
- The grade's rounds left one Metal2 spacing marker each between two nets that the router could not separate. The antenna session now also routes the nets of the round's markers again (``ECO_MARKERS``), and both layouts end with none.
- Sign-off's ``ir`` check could not count the current of the spares, because their supply pins were on no net: ``global_connect`` skips a ``dont_touch`` instance (``ODB-0383``). The round now connects the supply pins before it sets ``dont_touch``, and stops if a spare's supply pin is open.
- In the 133 MHz ECO revision the antenna round inside the session left the nets ``u_gather_prev_0/_2775_`` and ``u_gather_prev_1/_2775_`` with guides that miss their driver pin, and the router stopped (``DRT-0218``), also after the session routed them globally again. The repair ahead of a session's first route did not, so the 133 MHz layouts' antenna session makes no round, and a third session repairs what it leaves.
- Sign-off's ``frozen`` check counted each spare flop as a change of the clock tree (71 changes). The flop's clock pin is on its cluster's tie-low net, so the configurations list the spare flops under ``except``, written by ``eco/frozen_except.py``.

Results
-------

From the rounds' reports (``reports/spare.txt`` and ``reports/spare_antenna.txt``), setup at the slow corner and hold at the fast, on extracted wires:

=============================== ============== ================= ================= =====================
Figure                          ``occ_spare``  ``occ_eco_spare`` ``occ_150_spare`` ``occ_150_eco_spare``
=============================== ============== ================= ================= =====================
Start                           ``occ_fix``    ``occ_eco_fix``   ``occ_150_fix``   ``occ_150_eco_fix``
Start instances, fill excluded  55,771         55,773            54,042            54,042
Clusters, spare cells           71, 1,491      71, 1,491         71, 1,491         71, 1,491
Cells moved, resized, removed   0, 0, 0        0, 0, 0           0, 0, 0           0, 0, 0
Nets routed, spare round        861            859               805               807
of them over a spare            719            717               663               665
Kept nets changed, spare round  0 of 53,577    0 of 53,580       0 of 51,701       0 of 51,699
Setup, slow, before and after   +0.240, +0.248 +0.061, +0.058    +0.026, +0.024    +0.038, +0.033
Hold, fast, before and after    +0.037, +0.019 +0.037, +0.020    +0.031, +0.042    +0.031, +0.042
Diodes, antenna sessions        26, 0          34, 7             10                10
Nets routed, antenna sessions   65, 0          82, 18            22                22
Kept nets changed, sessions     0, 0           0, 0              0                 0
Antenna nets left               0              0                 0                 0
Router markers left             0              0                 0                 0
=============================== ============== ================= ================= =====================

The rounds' own timing reads the SPEF that the round extracts with the flow's rules and the layout's flow SDC (``constraints/occ.sdc`` or ``eco/occ_eco.sdc``), so its figures differ a little from sign-off's below. The stages took 1,264 to 1,397 s for the spare round, 372 to 768 s for the antenna session, 212 and 485 s for the 133 MHz layouts' second session, and about 90 s for the final stage and 9 s for the GDS, each at 4 threads with four rounds side by side.

Every fill cell that differs from the start lies in a row gap between start cells that took a new cell (``scripts/fill_changes.py``, 18,027 fill cells changed in ``occ_150_spare``). The check was seen failing once on a copy of the DEF with one fill cell moved into another gap. The picture of the 150 MHz base with the spares marked is ``doc/images/routed_150_spare.png`` and that of the 133 MHz base ``doc/images/routed_spare.png`` (``make grade-spare-picture-gds``, ``make spare-picture-gds``).

Sign-off
--------

Each spare layout was signed off with ``make spare-signoff SIGNOFF_ARGS=--record`` or its ``spare-eco-`` and ``grade-`` forms, at ``-j 4``, in the same build folder: sign-off, then the own checks, the checks' bad-input cases on the bases, the views, the layout picture with the spares marked and the five-frame picture on the final netlist. All four ended SIGNOFF PASS with 30 checks passed (rebuilt, levels, faults and record not applicable)::

    SIGNOFF PASS occ_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_150_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_150_eco_spare: 30 passed; not applicable: rebuilt, levels, faults, record
        note: clock_tree: frozen.except allows 71 changes

Memory set the order. With three sign-offs in DRC and two routing sessions beside them the kernel stopped the first sign-off of ``occ_150_spare`` (its own checks, views and pictures had passed in the same make), and two later starts of ``occ_eco_spare`` were stopped by hand to keep the others alive. Each ran again alone to its end, so every figure below comes from one whole sign-off run. Each sign-off took about 46 min, with about 28 min of own checks, views and pictures after it.

================================== ========================= ========================= ========================= =========================
Figure                             ``occ_spare``             ``occ_eco_spare``         ``occ_150_spare``         ``occ_150_eco_spare``
================================== ========================= ========================= ========================= =========================
Sign-off                           pass, 30 checks           pass, 30 checks           pass, 30 checks           pass, 30 checks
Cells added, sign-off count        1,349                     1,349                     1,349                     1,349
Setup slow, start and spare        +0.240, +0.250            +0.058, +0.078            +0.026, +0.024            +0.038, +0.033
Setup typ, start and spare         +2.019, +2.034            +1.311, +1.326            +1.452, +1.469            +1.452, +1.468
Setup fast, start and spare        +2.520, +2.520            +2.020, +2.031            +2.167, +2.177            +1.949, +1.969
Worst hold (fast), start and spare +0.037 func, +0.015 shift +0.037 func, +0.015 shift +0.031 func, +0.042 shift +0.031 func, +0.042 shift
Power (mW), start and spare        60.36, 60.37              60.35, 60.37              69.10, 69.11              69.09, 69.10
IR drop                            0.313%                    0.313%                    0.307%                    0.307%
Utilization (own check)            46.39%                    46.37%                    46.06%                    46.03%
Clock insertion, skew (slow)       2.433 ns, 0.421 ns        2.433 ns, 0.421 ns        2.456 ns, 0.420 ns        2.456 ns, 0.420 ns
Stricter antenna deck              0 markers, 0 over 220     8 markers, 0 over 220     50 markers, 0 over 220    50 markers, 0 over 220
Views, picture on netlist          pass, pass                pass, pass                pass, pass                pass, pass
================================== ========================= ========================= ========================= =========================

Sign-off counts 1,349 added cells, the 1,491 spares less their 142 diodes, against limits of 1,673 and 1,621. Setup moves by at most 5 ps in the grade and gains 10 to 20 ps in the 133 MHz layouts. Power in the workload rises by 10 to 20 uW. The scan checks pass with 7,506 chained flops and the 71 free spare flops on no chain, and the four-state reset run holds all 71 at 0. On each base the own checks failed as they should on a functional flop taken off its chain (``check_floorplan``: ``... is in no chain``, ``scan_shift``: ``1 scan flops are on no chain``), on a spare flop wired to a functional net but on no chain (floorplan, scan shift, clocks and census each fail) and on a spare flop taken out of reset (``xcheck``), from ``tests/cases/spare_checks``.

In the 133 MHz layouts the worst hold fell from +0.037 to +0.015 ns, on the scan link from ``u_window_next/win_vec[421]`` to ``u_addrgen/read_col_next[3]`` in ``shift`` at the fast corner (+0.048 ns in ``occ_fix``). Its data path is unchanged, but the capture clock arrives 33 ps later: in sign-off's extraction the trunk net ``clk_core_regs`` carries 203 fF against 161 fF in the start, and the next buffer's delay grows from 0.140 to 0.170 ns. That net was not routed again in either session. Coupling to nets routed again beside it is the likely cause, but it was not shown. Hold still passes with margin in every mode and corner.

The census's largest distance from any cell to a free spare of each kind is 357 to 387 um in every layout, set by the port buffers at the south-east corner (``output7482`` at 2311, 13 um), which lie under the fabric band where no cluster may go.

CI
--

``.ci/run`` ran in a clean worktree of commit 6c7fbc0, with the picture step that 6f28082 adds to ``eco/metal.mk``, an empty build folder and an empty HOME, from 19:57:25 to 20:11:17 (832 s) beside two sign-offs. The two new steps run the census on its dumps and the change-file parser on its cases::

    PASS spare_census_cases (1 s)
    PASS metal_change_cases (1 s)
    PASS grade_150_fix_prove (182 s)
    PASS flow (581 s)
    failed steps: none
    21 passed, 0 failed

Before it, ``make check-cases`` (17 passed, 0 failed) and ``make check-floorplan`` on the placed release database (every item PASS, chain lengths 911 and 136) ran in the build folder with the changed checks.

Not done
--------

- No clean run of ``make signoff`` or of its two parts was made, so the time of each part is an estimate and the starts were not rebuilt here. The starts are the clean run's, checked by their checksums.
- The cause of the 133 MHz layouts' later ``clk_core_regs`` arrival was not found.
- The rounds ran four at a time at 4 threads; a clean run would repeat them at the same thread count.
- The first placement tests ran in a scratch session on ``occ_150_eco_fix`` reading the final stage's SPEF instead of the round's own extraction. It guarded 4,079 nets from 8,976 paths and left 12 of 71 tiles without room. The rounds guarded 1,706 to 2,186 nets from 68 to 435 paths and filled every tile. The cause of the difference was not traced, and the test's figures were not used.
