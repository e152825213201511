Metal-only dry run on the grade's ECO revision
==============================================

The metal-only procedure ran once end to end on ``occ_150_eco_spare``, with a change that leaves the function as it is. Its layout is ``occ_150_eco_metal`` (``signoff/occ_150_eco_metal.toml``, ``build/occ_150_eco_metal``), a qualification layout that the top does not take. The round, final stage and GDS ran with ``make metal-gds`` on the spare layout built by the stages of commit 6c7fbc0, and the sign-off with ``make metal-signoff SIGNOFF_ARGS=--record``.

The change
----------

``eco/dry_run.change`` holds four edits on paths of the sequencer with at least 3.20 ns of setup and 0.211 ns of hold margin at every pin they touch, in ``func`` and ``shift``, well above the 0.3 and 0.1 ns that the wire to a spare up to 200 um away may need:

- a buffer that takes two of the five loads of ``u_seq/_0813_``,
- a copy of the ``nor2b`` on ``u_seq/_0947_`` that takes two of its four loads,
- a copy of the register ``u_seq/gap[0]`` that takes two of its three loads, with its clock, reset and chain place,
- a hold delay cell ahead of the D pin of ``u_seq/proj_idle``.

``eco/change.py`` reads the file and refuses a malformed one: 11 bad change files under ``tests/cases/metal_change_*`` are each refused with their own message, and the good one is read (``make metal-change-cases``, in CI). ``eco/metal.tcl`` then takes for each gate the nearest free spare of its function, measured from the centre of the pins it connects, clears its ``dont_touch``, takes its inputs off the ties and connects it. The round stops before routing when a function has no free spare within 200 um, when setup or hold is negative at either corner in ``func`` or ``shift`` on the estimated nets, when a clock leaf would reach 8 sinks with no sibling leaf free, and when any cell is added, moved, resized or removed. Each of these stops was seen once (``tests/cases/metal_round_*``: a reach of 5 um, a setup of -1.231 ns before routing, a reset net at 9 loads and an added cell, ``make metal-round-cases``).

=============== ======== ========================== ========= ==================
Edit            Function Spare                      Distance  New net
=============== ======== ========================== ========= ==================
split_load      buf      ``spare_x05y05_buf_0``     28.9 um   metal_split_load
clone_gate      nor2b    ``spare_x05y05_nor2b_0``   34.2 um   metal_clone_gate
clone_register  sdfrbpq  ``spare_x05y05_sdfrbpq_0`` 24.7 um   metal_clone_register
hold_delay      dlygate  ``spare_x05y05_dlygate_0`` 38.9 um   metal_hold_delay
=============== ======== ========================== ========= ==================

The register copy takes the clock net of ``u_seq/gap[0]``, the leaf ``clknet_leaf_223_clk_core_regs`` with 6 sinks before it, and its reset net ``u_seq/net13287``. It joins chain 6 on clk_core between ``u_seq/result[5]`` and ``u_seq/result[23]`` (30.7 um away), with the scan enable of its neighbours. The scan checks read the chain lengths from the layout and pass with chain 6 at 922 flops, one more than before (scan shift: 7,507 scan flops, all on chains).

The round
---------

From ``reports/metal.txt`` and ``reports/metal_timing.txt``:

- cells added 0, resized 0, moved 0, removed 0, and the fill as it was
- 16 nets routed: 4 new and 12 with changed pins, none for running over a cell
- 52,494 kept nets, none with a changed wire, 0 router markers and 0 antenna nets, so no spare diode was needed

The whole design's figures on the extracted wires, before and after, at each corner and mode (slew is the worst slack to the slew limit; the 0.000 at the slow corner is an SRAM input that the start already holds at its limit):

====== ====== ============= ============ ============ =========== ============ ===========
Mode   Corner Setup before  Setup after  Hold before  Hold after  Slew before  Slew after
====== ====== ============= ============ ============ =========== ============ ===========
func   slow   +0.033        +0.033       +0.116       +0.116      0.000        0.000
func   fast   +1.967        +1.967       +0.042       +0.042      0.109        0.109
shift  slow   +3.135        +3.135       +0.116       +0.116      0.000        0.000
shift  fast   +4.861        +4.861       +0.042       +0.042      0.109        0.109
====== ====== ============= ============ ============ =========== ============ ===========

Worst slack through the spares in use, routed (ns):

========================== ========== ========= =========== ==========
Pin                        func setup func hold shift setup shift hold
========================== ========== ========= =========== ==========
spare_x05y05_dlygate_0/X   +2.547     +0.691    +35.881     +0.691
spare_x05y05_sdfrbpq_0/Q   +5.007     +0.199    +38.341     +0.199
spare_x05y05_sdfrbpq_0/SCD +5.591     +0.228    +38.925     +0.228
spare_x05y05_nor2b_0/Y     +3.231     +0.342    +36.565     +0.342
spare_x05y05_buf_0/X       +3.082     +0.554    +36.416     +0.554
========================== ========== ========= =========== ==========

The delay cell raises the hold slack at ``proj_idle``'s D from +0.420 to +0.691 ns.

Sign-off
--------

``make metal-signoff SIGNOFF_ARGS=--record`` ended SIGNOFF PASS for ``occ_150_eco_metal``, 30 checks passed::

    PASS  frozen       6 of 6 items passed
        base_layers pass 0 changes, placement, ports, pins, pin_order, outline pass 0 changes
    PASS  equiv        6 of 6 items passed
        registers pass 7511 of 7511 registers' next states proved equal to the synthesised netlist
        clocks pass 7509 of 7509 registers' clocks and edges, resets pass 7509 of 7509 resets and sets
    figures: cells_added=0 cells_moved=0 nets_rerouted=16 setup_slack_ns=0.032994 hold_slack_ns=0.041997 power_mw=69.121

So the cells, fill and places equal those of the spare layout, and only metal and via masks change. The synthesized netlist that equivalence compares with is ``occ_150_eco_fix``'s, with no setting for the change: the copied register, the copied gate, the buffer and the delay cell prove equal to it. Setup at the slow, typical and fast corners is +0.033, +1.468 and +1.969 ns and the worst hold +0.042 ns (fast corner, ``shift``), as in the spare layout. The ``frozen`` table keeps no ``clock_tree``, since the used spare flop becomes a sink of the tree. The own checks passed: kept wires (0 changed), clock targets, the ECO revision's pin map and port slack, scan shift through 9 chains with the copy on its chain, the four-state reset simulation with the 70 free spare flops held at 0, the stricter antenna deck (50 markers, none above a ratio of 220) and the five-frame picture on the final netlist.


Not done and weaknesses
-----------------------

- No attempt on the worst paths was made.
- No real antenna violation came up. The path that takes a cluster's spare diode ran only on a violation made up in a test copy, and a change of layer is not implemented.
- The change's new nets are estimated by a whole-design estimate, read back with the round's parasitics for every other net, because estimating one net alone crashed OpenROAD (signal 11).
- Shift mode is timed in the same session by reading ``eco/shift.sdc`` over ``eco/func.sdc``.
- The reach is the straight distance from the spare to the centre of its pins, not the wire length.
- The register copy's clock takes the copied register's leaf. A sibling leaf when that leaf has 8 sinks was exercised only on a test copy.
