Occlusion classifier: design specification
==========================================

The occlusion classifier labels every 4x4 sub-block of an interpolated picture as foreground, covered or uncovered background. It sits in the frame-rate converter between the vector DMA and the interpolator, and is built in IHP SG13G2 for a clk_core of 133 MHz (7.518 ns). What the ports show is specified in ``interface.rst``. This document fixes how the block does it: units, pipeline, memories, clocks, test and floorplan.

Sizes
-----

A 1920x1080 picture has 240 x 135 blocks and 480 x 270 = 129,600 sub-blocks. At one sub-block per 8 cycles a frame takes 1,036,800 cycles, 7.80 ms, so the block runs at 128.3 frames per second at 133 MHz. At 120 Hz a frame period is 1,108,333 cycles, which leaves about 71,500 cycles between frames.

A block vector has a 10-bit horizontal and an 8-bit vertical component in quarter-pel, so it reaches plus or minus 16 block columns and plus or minus 4 block rows. The windows reach plus or minus ``REACH`` columns and plus or minus 2 rows, and projections beyond them are clamped. ``REACH`` is a parameter of ``occ`` with its default in ``occ_pkg``. The trial synthesis set it to 8, the value from 8 to 16 that comes nearest the cell estimate. The frozen RTL is verified for ``REACH`` 8 to 13 only. From 14 on, a loader can walk past the end of a row in a 16-block-wide frame before it knows the frame width, and the testbench fails (``verification.rst``). The fix changes the ``REACH`` 8 netlist, so it waits for a new RTL release, and 14 to 16 are a limit of this one.

Units
-----

=============== ================================ ========== ============================================================================
Unit            Module                           Instances  Contents
=============== ================================ ========== ============================================================================
vector ingest   occ_ingest                       1          stream parser, configuration banks, frame size table, row-slot tables, write holding register, ``ingest_ready``
field buffer    occ_fbuf                         9          SRAM wrapper, read before write, read data register beside the macro pins
window loader   occ_loader                       3          window centre index, advance and rewind control, row lookup, SRAM reads, staging column
projection win. occ_window                       2          ``(2*REACH+1)`` columns x 5 rows x (18 bits + valid), one clock gate per row
candidate win.  occ_candwin                      1          5 x 5 x (24 bits + valid), candidate pair select (stage I)
address gen.    occ_addrgen                      2 lanes    phase multiply (A1), offsets, clamps and slot selects (A2)
gather port     occ_gather                       4          one-of-``(2*REACH+1)`` in each row (G1), one-of-five rows (G2)
tester          occ_tester                       2 lanes    distances and agreement in both fields (T)
decision        occ_decide                       1          running foreground and background choice (D), result register (F)
sequencer       occ_seq                          1          request stage Q, raster, early check, pair counter, window targets, fixed-latency pipe
feedthrough     occ_fab                          1          136 flip-flops on clk_fab
wrappers        occ_icg, occ_sync, occ_rstsync   per use    kit clock gate sg13g2_slgcp_1, two-flop level synchronizer cleared to 0 at once by its reset (no instance in occ), reset synchronizer with test bypass
=============== ================================ ========== ============================================================================

Data flow
---------

Ingest writes each field's rows into the field's three SRAMs. For each field a loader reads one window column at a time into a staging register, and the window shifts it in when it advances. The sequencer takes a request, assigns it a raster position and, if it is processed, issues its sixteen candidates two a cycle from the candidate window. The address generators project each candidate into both fields, the four gather ports select what the windows hold there, the testers compare, and the decision unit folds the eight pairs into one result.

Field buffers and row slots
---------------------------

A field has three ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros and six row slots. Slot ``s`` lives in macro ``s >> 1`` at addresses ``(s & 1)*128`` to ``(s & 1)*128 + 119``. Word ``j`` of a row holds columns ``2j`` and ``2j+1``, as one ingest beat brings them.

Each slot has a busy bit, a 2-bit frame tag, a row number and a complete bit. Ingest takes the lowest free slot when the first beat of a row is taken, and sets the complete bit once the row's last word is written. A loader finds a row by frame tag and row number, and only in a complete slot. A slot is released when it is complete and its field's loader no longer needs it: the loader is in a later frame, or in the same frame at a block row more than two below the slot's row. Slots are given out in arrival order, not by row number, so the next frame's first rows load during the current frame's last block rows, when clamped rows leave slots free. Two-bit tags keep rows of frames ``k`` and ``k+2`` apart.

Each macro gets at most one access a cycle. A loader read has priority. Ingest holds one beat in a holding register and writes it in the first cycle in which its macro is not read; ``ingest_ready`` is low while the holding register stays full. ``A_BM`` is tied high, ``A_DLY`` high as the datasheet asks, and the BIST inputs are inactive.

The macro's clock-to-output is 5.3 ns at the slow corner, 5.6 ns with a 5% derate, so read data goes into a register at the macro pins with no logic ahead of it. The register's flip-flops are placed in the channel under the macro's pins.

Configuration and frame tags
----------------------------

Frames are counted from 0 after a core reset. Ingest keeps two configuration banks, selected by bit 0 of the frame number. A bank holds ``alpha``, ``thr_agree``, ``thr_sep`` and the frame number modulo 4, and is written when the frame's configuration word is taken. It is released when the result of the frame's last sub-block leaves, so the word of frame ``k+2`` waits with ``ingest_ready`` low until then.

A frame size table of four entries, indexed by frame number modulo 4, holds each frame's width and height: entry 0 from the first word's own size, and entry ``k+1`` from word ``k``'s next size. The raster and the loaders read a frame's size from this table when they enter the frame, so a late word never leaves them without a size.

The sequencer takes the frame number and its bank at stage Q. Each sub-block carries ``alpha``, ``thr_agree`` and ``thr_sep`` down the pipeline, so the last sub-block of one frame and the first of the next are each computed with their own frame's values where they overlap. A request whose frame has no configuration yet is flagged underrun.

A bad configuration word, or a raster that leaves a frame whose word has not been taken, sets the configuration error state. Ingest then takes and discards every beat, and the sequencer marks every request taken at stage Q from then on, until a core reset.

Windows
-------

Positions
~~~~~~~~~

The windows move along a sequence of centre positions: each sub-block row ``sy`` of each frame contributes ``W`` positions, one per block column, and rows and frames follow one another with no gap. Sub-blocks ``2c`` and ``2c+1`` of a row share centre ``c``. A 16-bit centre index counts positions modulo 65,536 since the reset, and every comparison of indices is a signed 16-bit difference.

A projection window holds positions ``Cw - REACH`` to ``Cw + REACH`` in slots 0 to ``2*REACH``, where ``Cw`` is its centre index. Its staging register holds position ``Cw + REACH + 1`` when full. The candidate window holds ``Cw - 2`` to ``Cw + 2`` and stages ``Cw + 3``. The lead of a loader is ``REACH + 1`` or 3. On an advance every column moves one slot down, the staging column enters the top slot, ``Cw`` increments and the staging register empties.

A column at position ``(frame, sy, x)`` holds, in row slot ``i``, the vector of row ``clamp((sy >> 1) - 2 + i, 0, H-1)`` at column ``x``. Slots that hold positions of another sub-block row are never selected, because projected columns are clamped to the picture, so a row or frame end needs no flush.

Loading
~~~~~~~

When its staging register is empty the loader reads the column at the next position: for each of the five row slots it looks up the row, reads the word from the slot's macro and keeps the half for column ``x``. A row that is not in a complete slot of the right frame gives an invalid entry and no read. A column takes at most 8 cycles, so the loader keeps ahead of the raster's one column per 16 cycles with room to catch up.

When the window is at least ``2*lead`` positions behind its target, the next column would leave the window before any sub-block could use it. The loader then fills the staging register with an invalid column in one cycle, without reading, so a lagging window catches up at one position a cycle.

Each entry of every staging and window column carries a valid bit, set only when the loader read the row from a complete slot of the column's frame.

Advance
~~~~~~~

A window advances at a clock edge when its staging register is full, its centre is behind its target, and it is not held.

- The target of the candidate window is the centre of the processed sub-block whose pairs are being issued (pairs 0 to 6), or else the centre of the raster's next position. The window is held while it issues pairs 0 to 6 of a sub-block whose centre equals ``Cw``.
- The target of a projection window is the centre of the oldest processed sub-block taken at Q whose gathers have not yet read pair 7, or else the centre of the raster's next position. The window is held while it is read for pairs 0 to 6 of a sub-block whose centre equals ``Cw``.

So the windows move as soon as the last read of one column's sub-blocks is done, in anticipation of the next request, and the request path only starts the pipeline. For back-to-back requests a projection window advances at edge R+11 and the candidate window at edge R+8.

A sub-block is flagged underrun if ``Cw`` differs from its centre when the window is read for its pair 0, or if any entry it reads is invalid. A window that lags, after early requests or late data, therefore never gives an unflagged wrong result, and it catches up without a lasting offset.

Reload at a frame start
~~~~~~~~~~~~~~~~~~~~~~~

A window can wait at the first position of a frame for tens of thousands of cycles while the frame's first rows arrive, holding columns that were read before those rows were complete. The loader therefore reloads it once, when all of these hold:

- the window's centre is the frame's first position, and it is at its target
- the window has had no processed sub-block pending for more than 16 cycles in a row
- some entry at positions ``Cw`` to ``Cw + lead`` is invalid
- rows 0, 1 and 2 of the frame are complete in the field's slots

The loader steps ``Cw`` back by the lead, empties the staging register and loads again from the frame's first position, so the window advances back to its target in ``lead + 1`` column loads, about ``8*(REACH + 2)`` cycles. After a reset the window starts at frame 0's first position with every entry invalid, so the same reload is the preload.

The wait is counted by ``idle_count``, five bits that clear in every cycle with a sub-block pending and count up to 16 otherwise. Requests 8 to 16 cycles apart never leave a window that long without a pending sub-block, so a frame that the raster enters without a pause is not reloaded. There sub-blocks (0,0) and (1,0) share the frame's first centre, and a reload would take the window off the centre of the sub-blocks taken during its column loads. After a pause the reload starts once rows 0 to 2 are in, and at the earliest 16 cycles after the window's last pending sub-block, so a pause of ``16*(REACH + 2)`` cycles leaves room for the count and the reload.

After a reset the count is 0, the reset value of the spare flops that hold it in the reload layouts, so the preload also waits for 16 idle cycles. They never delay it. A frame is at least 16 blocks wide, so a field row takes at least 8 beats, and a loader's rows 0 to 2 are complete only after the configuration word and at least 56 row beats (rows 0 and 1 of all three fields and row 2 of the previous field, 72 row beats for the next field). The ingest takes at most one beat a cycle, while the count of a loader with nothing pending reaches 16 at the 16th edge after the reset. A pending sub-block clears the count whatever its reset value, so from then on it runs as a count that reset to 16 would, and the two reset values give the same reloads.

The count is added by ``eco/reload.patch`` and ``eco/reload_150.patch``, which the reload layouts take as a metal-only fix. ``rtl/``, the grade's RTL, their copies with the late word fix and the layouts before the reload layouts reload without the wait (``verification.rst``, Known misses).

Clock gating
~~~~~~~~~~~~

Each projection window is clocked through one ``occ_icg`` per row slot, five gates per window, each driving ``(2*REACH+1)*19`` flip-flops, 323 at ``REACH`` 8. The candidate window and the staging registers have one gate each. The gate's enable is the advance. ``SCE`` is ``scan_en``, so the gates pass the clock in shift.

Candidates and projection
-------------------------

Pair ``k`` holds candidates ``2k`` and ``2k+1``. The candidate window returns, for each, the 24-bit vector at the clamped column and row, its valid bit and the candidate's index. Lane 0 of the address generator and the gather ports serve even candidates, lane 1 odd ones.

A1 forms the four products ``alpha*vx`` and ``alpha*vy`` of a lane's candidate, 8 by 10 and 8 by 8 bits. A2 forms ``4096*q + 2048 - alpha*v`` and ``4096*q + 2048 + 256*v - alpha*v``, shifts by 13, clamps, and registers the column slot ``col - c + REACH`` and the row slot ``row - r + 2`` for each field. The clamps and slot mapping follow ``interface.rst``.

Pipeline
--------

=========== ======================= =======================================================================
Stage       Edge (request at R)     Work
=========== ======================= =======================================================================
Q           R                       ``req_strobe`` registered, raster position, frame and bank, early check
I           R+1+k                   pair ``k`` (0 to 7) read from the candidate window
A1          R+2+k                   phase products
A2          R+3+k                   offsets, clamps, slot selects registered beside each window
G1          R+4+k                   one-of-``(2*REACH+1)`` select in each of the five rows
G2          R+5+k                   one-of-five row select
T           R+6+k                   distances and agreement in both fields
D           R+7+k                   running foreground and background choice, counts, underrun
F           R+15                    label, confidence, result register, ``res_valid``
=========== ======================= =======================================================================

The latency is 16 cycles by the count of ``interface.rst`` (request high in cycle 0, ``res_valid`` high in cycle 16), against a requirement of 18, so two stages are held in reserve for steps that prove wire-bound at placement. A stage added ahead of G1 moves the projection windows' advance with it, and the offsets live in ``occ_pkg``.

The sequencer carries every taken request down a 15-stage pipe with its kind (processed, early, no position, configuration error) and its frame-start and last-of-frame marks. At F the result register is loaded from the decision unit for a processed request and from the fixed words of ``interface.rst`` otherwise. The last-of-frame mark releases the frame's configuration bank.

Deepest paths
-------------

The two deepest clk_core paths of the base lie in stages I and T, 27 and 31 cells deep with the launch flip-flop counted. At global route they are the worst clk_core paths after repair. We split them by RTL function to see how much of the 7.518 ns period each part takes, so that a faster grade knows where to cut.

- Stage I, ``u_seq/iss_ctx[50]`` to ``u_candwin/pair_cand[24]``. The launch bit is ``qy`` of the issued context and the capture bit is bit 0 of the odd candidate. ``iss_ctx`` takes the raster position at the request edge R (stage Q), and ``pair_cand`` takes pair 0 at R+1. The path spans exactly stage I and crosses no other register.
- Stage T, ``u_tester/align_cand[88]`` to ``u_tester/test_agree_prev[1]``. The launch bit is bit 2 of the horizontal component of lane 1, in the copy that is aligned with the gather output at R+5+k. The result is registered at R+6+k, so the path spans exactly stage T.

The figures come from the release build of commit dc35e34, read by ``make deep-paths`` (``scripts/deep_paths.tcl`` and ``scripts/deep_paths.py``) through ``flow/open.tcl`` and ``constraints/occ.sdc``, both unchanged since that commit, as the flow reads them. Setup is timed at the slow corner with the late derate of 1.05. The global-route column is ``global_route.odb`` with the router's parasitics (``estimate_parasitics -global_routing``) and wire capacitance scaled by 1.30. The final column is ``final/occ.odb`` with the final SPEF at 1.12 times its extracted capacitance (``occ.spef.slow``). The session gave the stages' own worst clk_core slack, -0.134 ns at global route and +0.240 ns final. The paths were reported with ``report_checks -path_delay max -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4``.

Synthesis leaves no source names on gates, so each cell was placed in a group by the register bits in its fan-in cone. Every row is a share of the period, and the rows add up to 7.518 ns within rounding. The capture clock insertion and the reconvergence pessimism are credits. A cell's delay includes the load of the net that it drives, and the wire row is the RC delay of the nets alone.

Stage I, ``iss_ctx[50]`` to ``pair_cand[24]``:

=================================================== ===== ============ ====== ======== ======
Part                                                Cells Global route Share  Final    Share
                                                          (ns)                (ns)
=================================================== ===== ============ ====== ======== ======
launch clock insertion                                    2.350        31.3%  1.883    25.0%
clock-to-Q, ``iss_ctx``                             1     0.321        4.3%   0.311    4.1%
``iss_ctx`` repair buffer at the top level          1     0.314        4.2%   0.277    3.7%
row offset, bound flags and clamp to ``cand_row``   12    2.197        29.2%  1.734    23.1%
row select repair buffers                           6     1.600        21.3%  1.513    20.1%
candidate read mux, 5 x 5 entries                   7     2.240        29.8%  1.740    23.2%
wires                                                     0.160        2.1%   0.099    1.3%
library setup                                             0.517        6.9%   0.436    5.8%
clock uncertainty                                         0.200        2.7%   0.200    2.7%
capture clock insertion                                   -2.176       -28.9% -1.707   -22.7%
clock reconvergence pessimism                             -0.073       -1.0%  -0.044   -0.6%
slack                                                     -0.134       -1.8%  +1.076   +14.3%
=================================================== ===== ============ ====== ======== ======

Stage T, ``align_cand[88]`` to ``test_agree_prev[1]``:

=================================================== ===== ============ ====== ======== ======
Part                                                Cells Global route Share  Final    Share
                                                          (ns)                (ns)
=================================================== ===== ============ ====== ======== ======
launch clock insertion                                    2.403        32.0%  1.887    25.1%
clock-to-Q, ``align_cand``                          1     0.569        7.6%   0.559    7.4%
``align_cand`` repair buffer                        1     0.651        8.7%   0.542    7.2%
horizontal difference, carry to its sign            14    2.197        29.2%  1.732    23.0%
sign fanout and negation to the absolute value      4     0.582        7.7%   0.491    6.5%
sum of the horizontal and vertical distances        2     1.209        16.1%  1.049    13.9%
compare with ``thr_agree``                          9     1.608        21.4%  1.282    17.1%
wires                                                     0.077        1.0%   0.046    0.6%
library setup                                             0.379        5.0%   0.362    4.8%
clock uncertainty                                         0.200        2.7%   0.200    2.7%
capture clock insertion                                   -2.115       -28.1% -1.686   -22.4%
clock reconvergence pessimism                             -0.119       -1.6%  -0.083   -1.1%
slack                                                     -0.125       -1.7%  +1.137   +15.1%
=================================================== ===== ============ ====== ======== ======

What the tables show:

- Both paths are bound by logic depth and fanout. Wires take at most 2.1% of the period. The clock tree costs each path 0.10 to 0.17 ns, because the launch flip-flop is clocked later than the capture flip-flop.
- In stage I, the decoded row select drives 247 gate inputs, most of them in the read mux, through 36 repair buffers. The path passes 6 of them. The final worst endpoint of the stage, ``iss_ctx[53]`` to ``pair_cand[38]`` at +0.618 ns, passes 8 that take 2.156 ns (28.7%). At the fanout limit of 8, a balanced tree for 247 loads needs three levels.
- In stage T, the two gates of the sum (``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``) each drive 35 to 55 fF and take 1.05 to 1.21 ns between them.
- The paths are not closed by the ECO rounds. Those rounds changed no cell on either path, and the routed database before them (``antenna.odb`` with ``routed.spef`` at 1.12) already reads +1.073 and +1.134 ns on them, and +0.623 ns for the worst path of stage I. The cells are the same in both columns, and the difference lies in the estimate. Along the stage I path the loads add up to 1.20 pF at global route and 0.98 pF extracted, the net into ``pair_cand[24]`` is 124 fF against 62 fF, and the clock insertion of both paths is 0.43 to 0.52 ns lower at either end.

The worst slack of the stages on either side, on the same two databases:

=========================================== ==================================================== ============ ========
Stage                                       Worst path                                           Global route Final
                                                                                                 (ns)         (ns)
=========================================== ==================================================== ============ ========
Q, into ``iss_ctx``                         ``u_seq/frame[0]`` to ``iss_ctx[0]``                 +2.793       +3.146
I                                           ``iss_ctx`` to ``pair_cand``                         -0.134       +0.618
A1, out of ``pair_cand``                    ``pair_cand[39]`` to ``u_addrgen/prod_x[34]``        +1.089       +1.951
G1 and G2 copies, into ``align_cand``       ``u_addrgen/read_cand[25]`` to ``align_cand[25]``    +5.885       +6.102
G2, into the gather output                  ``row_slot`` to ``entry_vec`` in ``u_gather_*``      +1.536       +0.893
T                                           ``align_cand`` to ``test_*``                         -0.125       +1.137
D, out of ``test_agree_prev``               ``test_agree_prev[0]`` to ``u_decide/bg_cost[0]``    +2.034       +2.609
=========================================== ==================================================== ============ ========

Where time is left:

- The bound flags of the row clamp depend only on the context (``row``, ``height``). The context is loaded at Q from ``request_ctx``, where 2.8 ns are left, so the flags can be formed ahead of ``iss_ctx``. Only the row offset (``iss_pair`` plus ``qy``) and the clamp select then remain in I. A1 has only 1.1 ns at global route, which leaves little room to move the tail of the read mux into it.
- In T the distances are already registered (``test_dist_prev``, ``test_dist_next``), and D has 2.0 ns left at global route. The compare with ``thr_agree`` (9 cells, 1.3 to 1.6 ns) can move into D with ``thr_agree`` carried along, which leaves D about 0.4 ns at global route. The 6 ns of slack into ``align_cand`` cannot be used for the difference, because the other operand only arrives from G2.
- On the final database, with the same uncertainty, slack converts one for one into period. The stage I path would limit at 6.90 ns and the stage T path at 6.38 ns. Before either of them, the A2 to G1 column select (``u_addrgen/read_col_prev`` to ``u_gather_prev_0``, +0.240 ns) limits at 7.28 ns.

Only the worst path between each pair of register groups was taken apart, and only setup at the slow corner. Synthesis merges the last bits of the sum with the compare, so the split between those two rows is approximate.

Decision
--------

The decision unit keeps, for the sub-block in D, the best foreground so far with its key ``(dp + dn, cost)``, the best background with its key ``(d, cost)`` and field, the counts of candidates agreeing in both and in one field, and the OR of the underrun bits. A pair's even candidate is compared before its odd one, and a later candidate replaces the best only with a strictly smaller key, so ties go to the lower index. F forms ``sep``, the label and the confidence.

Resets and clocking
-------------------

clk_core and clk_fab are asynchronous and share no data path. The feedthrough is a single register stage on clk_fab, ``fab_in`` to 136 flip-flops to ``fab_out``, reset by ``rst_fab_n``.

Each reset is asserted asynchronously and released through ``occ_rstsync``, a two-flop synchronizer whose output drives the asynchronous reset pins of its domain. With ``test_mode`` at 1 the synchronizer is bypassed and the domain's reset follows its pin. A core reset alone clears the core and leaves the feedthrough running. A fabric reset alone clears the feedthrough and leaves the core running. Transfers are taken from the third rising edge after a reset pin rises.

Scan
----

The design is fully scanned. Chains 0 to 7 hold the clk_core flip-flops in near-equal lengths, ordered by placement, and chain 8 holds the 136 feedthrough flip-flops, so no chain crosses clocks. No chain ends on a synchronizer's first stage. The scan ports are in the RTL, with ``scan_out`` tied to 0 until the chains are stitched after placement.

Clock tree
----------

Both trees are built within the kit's fanout limit of 8, with the SRAM clock pins on the register tree. The targets are an insertion delay of at most 2.7 ns at the slow corner and a skew of at most 0.6 ns at every corner, measured over the clock pins of every flip-flop and SRAM of each clock. Clock-gate pins sit two or three buffer levels above their flip-flops, about 0.8 ns earlier at the slow corner, so they are left out of the skew figure and covered by sign-off's gating checks.

Floorplan
---------

The outline is a rectangle of 1.5:1 at 46% utilization, where utilization is standard-cell area without fill plus macro area over core area. The nine SRAMs take 637,650 um2 (596.48 x 118.78 um each), and the standard cells are estimated at 750,000 to 850,000 um2, so the core is about 3.0 to 3.2 mm2. The outline was sized from the netlist's cell area after scan replacement, grown by 28% for placement repair, the clock tree and hold repair, and is fixed at RTL freeze (commit 85c1e61, ``core_size`` in ``flow/settings.tcl``): a core of 2,316.96 x 1,546.02 um in a die of 2,337.12 x 1,568.70 um, with an east gap of 512.5 um at ``REACH`` 8.

.. code-block:: text

    north  [ prev 0 ][ prev 1 ][ prev 2 ]   fab_in  clk_fab
           [ ingest ][      prev window + gather      ][      ]
    west   [ cur 0  ][                                ][  f   ]  east
    ingest [ cur 1  ][ candidate window, address gen, ][  a   ]  clk_core, scan
           [ cur 2  ][ testers                        ][  b   ]
           [ next 0 ][                                ][      ]
           [ next 1 ][      next window + gather      ][decide]  req, res (base)
           [ next 2 ][                                ][      ]
    south                     req, res (ECO revision)   fab_out

- The previous field's SRAMs form a strip along the north edge from the west corner, pins facing south, with the previous window directly south of it.
- The current and next fields' SRAMs form a stack on the west edge from the south corner, in pairs whose pin edges face a shared 100 um channel. The stack is about 1,030 um high and leaves room above it for the ingest unit and pins.
- The next window sits east of the next-field SRAMs, and the candidate window, address generators and testers between the two windows.
- The feedthrough band runs north to south through the east gap beside the SRAM strip, whose width is the core width less about 1,800 um. ``fab_in`` sits at the east end of the north edge at a 1.44 um pitch and ``fab_out`` directly below it on the south edge. The band's flip-flops are placed in a region at mid height, and the bus never crosses an SRAM. With 136 pins at 1.44 um the band needs about 200 um, so the gap must be at least 250 um. Below that the pins go to 0.96 um on alternate Metal2 and Metal4 tracks, a 131 um band.
- The decision unit and the request and result registers sit in the south-east, near both revisions' pins, with about 15% free area kept there for the ECO.

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 stripes, which also cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes, which are the block's supply pins. TopMetal2 is left to the chip. Static IR drop stays within 3% per rail.

Closure
-------

The flow repairs where each estimate is good enough to act on, and the last repairs are an ECO round on the routed database.

- Every estimate before extraction takes the platform's wire resistance and capacitance with the capacitance scaled by 1.30 at the slow corner and left as it is at the fast corner. On the routed block of the first closure pass the extracted wire capacitance was 15% above the placement estimate (1.2 to 1.3 times on nets over 100 fF), and sign-off takes 1.12 times the extracted value at the slow corner, so 1.15 x 1.12 = 1.29. Without the scaling, global route read +0.050 ns and the routed block -0.839 ns. With it, global route reads -0.126 ns after repair and the routed block +0.253 ns.
- Global placement sees the fixed pins, so the ingest, result and feedthrough registers are pulled to their edges. The target density is 0.50, against a standard-cell utilization of about 33% of the free core, which gives the window and gather region room while keeping the gather wires short (0.42 cost 0.14 ns at the tree).
- After the tree, ``repair_design`` runs with a maximum wire length of 1000 um, over which a ``sg13g2_buf_2`` at the slow corner passes 0.57 ns of slew, then setup and hold repair. At global route the same repairs run on the router's parasitics, with a full reroute after them.
- Clock buffers stand at most 200 um apart, and a clock net over the fanout of 8 is split by bisection of its loads. Each SRAM clock buffer stands at its SRAM clock pin, which keeps that pin's slew within 150 ps at the typical corner. At 100 um the trunks carried repeater chains and insertion was 2.825 ns at the slow corner, against the 2.7 ns target.
- A ``sg13g2_antennanp`` stands beside each untied SRAM signal input (531 diodes), since the SRAM LEF carries no antenna values. Global route repairs antennas with a 50% ratio margin.
- The routed database is written straight after detailed routing. A second ``detailed_route`` in the same session begins again over most of the block, so the nets still over the antenna limit go to the ECO round.
- The ECO round (``flow/eco.tcl``) reads the extracted SPEF with 12% more capacitance at the slow corner and 12% less at the fast, as sign-off does. It first gives each net that breaks a slew or capacitance limit on its routed wire a stronger driver, or a buffer beside its SRAM pin or driver, because ``repair_design`` judges a net it visits by its Steiner estimate and misses the detours around the SRAMs. Then it repairs design rules with 10% margins, setup with a 0.10 ns margin and without pin swaps (a swap re-estimates an unchanged wire from its Steiner tree), and hold with 0.03 ns. It adds diodes, legalizes with every unchanged cell locked and routes only the nets whose pins or cells changed.
- Two rounds run. The second repairs what the first one's routed wires still show and takes the antenna diodes, so the antenna reroute of the first round is saved.
- The round also checks the net of every macro pin on its own (``report_check_types -net``, ``flow/macro_pins.tcl``). OpenSTA's violator listing and its violation counts leave out a limit that the Liberty sets on a bus rather than on its bits, as the SRAM sets 64 fF on ``A_DOUT``, while sign-off's worst-pin report applies it: on the build of 8c2c3fa sign-off read ``u_fbuf_prev_0/u_sram/A_DOUT[17]`` at 64.58 fF where the round listed no violator. The per-net check found six SRAM pins on the routed wires of the next build, and each got a buffer beside its pin. The final stage appends the same check to its electrical report.

Global-route layer reductions stay at 0.35 on Metal2, 0.15 on Metal3 and Metal4 and 0.05 on Metal5. Larger ones moved demand off Metal2 and Metal3 but stalled repair in the incremental router. Detailed routing then takes about 42 minutes at 12 threads.

ECO revision
------------

After netlist freeze the request and result pins move to the east half of the south edge, with a request input delay of 4.1 ns and a result output delay of 3.9 ns. The ECO is a timing and pin ECO on the routed base: pins moved by script, buffers added or cells resized, routing repaired incrementally, with the clock tree, SRAM placement and feedthrough flip-flops unchanged and at most 3% of standard-cell instances added or moved.

The router's repair passes also rewrite wires of nets that it was not given (55 such nets, among them clock leaf and root nets, on the revision built from 8c2c3fa), although wire type FIXED and ``dont_touch`` are set. The revision's routes therefore go through ``eco/held_route.tcl``: for each route every kept net is made special, its wire copied into special shapes and detached, and its guides put aside, so that the router sees it as fixed metal; afterwards the net gets its own wire and guides back. Held in full, kept Metal2 wires over the new and moved cells' pins left 70 markers. A signal or clock net whose Metal1 or Metal2 wire, or a via from Metal1, lies over a new, moved or resized cell is therefore routed again in the first route and named in the round's nets report with the reason ``over_cell``. On the trial from the base of 8c2c3fa that released 50 nets, the route ended at 0 markers, and all 54,000 kept nets kept their wires exactly.

Speed grade at 150 MHz
----------------------

The grade is the same block with clk_core at 6.666 ns (150 MHz), which at 8 cycles a sub-block gives 144.7 frames a second of 1920x1080. Its boundary is the release's: pins in both revisions, outline, SRAM places, port budgets in nanoseconds, the feedthrough at 160 MHz, uncertainties, scan shift, clock targets, layers and IR budget. The latency stays 16 cycles and the throughput 8, because the interpolator counts both in cycles.

- Its RTL is the frozen RTL with ``grade_150/rtl.patch`` applied by ``make grade-rtl`` to a copy in ``build/occ_150/rtl``. The grade's RTL freeze is commit 8ea9693.
- The clk_core period is the SDC variable ``CORE_PERIOD_NS`` (7.518 ns by default). The grade's design file gives 6.666 ns, ``make GRADE=150`` passes it to every stage, and sign-off reads it as a mode variable of ``signoff/occ_150.toml`` and ``signoff/occ_150_eco.toml``. ``eco/make_sdc.py`` passes it through to the revision SDC.
- ``grade_150/settings.tcl`` changes two flow settings: each SRAM is clocked one tree level above the leaf of its read registers, and chains of four or more rebuffer cells are removed after setup repair at the placement and the tree. The grade's ECO rounds read the SPEF before the SDC, as sign-off does, and its second round buffers the weak gates of the last setup paths (``grade_150/eco_edits.tcl``).

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

=========== ======================= =======================================================================
Stage       Edge (request at R)     Work
=========== ======================= =======================================================================
P           R                       ``req_strobe`` registered (``u_seq/request``), its only load
Q           R+1                     raster position, frame and bank, early check, issue of pairs 1 to 7
I           R+1+k                   pair ``k`` read from the candidate window, pair 0 issued from P
A1 to D     as the release          as the release, with the column and row slots registered one-hot
F           R+15                    label, confidence, result register, ``res_valid``
=========== ======================= =======================================================================

Stage Q decides on the registered strobe with ``started``, ``cfg_error`` and the bank state of the same cycle registered beside it, so every decision is the one that the request edge made in the release. The context of the next request (``iss_ctx``, with the slot bounds of the candidate read in ``iss_bounds``) is loaded from the raster's next state at every edge outside an issue, so it is in place when P shows the request, and pair 0 goes to stage I straight from P. The result pipe has 14 stages. The window targets follow the issue one edge after pair 0.

Stage budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make census GRADE=150`` on the grade's final database (the build of RTL commit 8ea9693 with the flow of commit 78e26fa, ``build/occ_150`` and ``build/occ_150_eco``) lists 13 clk_core endpoints in 10 register pairs under +0.198 ns at 6.666 ns, against 398 in 46 on the release. The ECO revision lists the same, so the request path at 4.1 ns is not among them. The worst path of each group, at the slow corner:

=========================================== ======== ============================================================
Group                                       Slack    Where the time goes
                                            (ns)
=========================================== ======== ============================================================
SRAM ``A_DOUT`` to ``read_data``            +0.121   access 5.58 ns, three repair buffers 0.67 ns
``proj_target`` to ``u_ingest/busy``        +0.138   24 gates 4.14 ns, six repair buffers 1.30 ns
column select to ``row_valid``, ``row_vec`` +0.147   four repair buffers on the one-hot select 4.34 to 4.48 ns
G2, ``row_select`` to ``entry_vec``         +0.155   two gates 3.37 ns, two repair buffers 1.64 ns
``ingest_valid`` to the frame size table    +0.175   3.0 ns input budget, six repair buffers 1.37 ns, six gates
=========================================== ======== ============================================================

The next cut would be in the one-hot selects and the ingest prediction. Each one-hot column bit drives 95 AND gates through four buffers, so a copy of the select register for each window row would take about 3 ns out of G1. ``u_ingest/busy`` predicts ``ingest_ready`` from each loader's ``read_enable_next``, a path through two units that no register splits without moving ``ingest_ready`` by a cycle. The SRAM read has no logic left to move, and its repair buffers come from the 64 fF limit of ``A_DOUT``.

Verification
------------

The testbench is written from ``interface.rst`` and checks every result against the reference model in ``model/``, whose generator writes the stimulus and expected results into ``tests/cases/``. Its runs are listed in ``verification.rst``.
