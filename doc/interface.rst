Interface specification
=======================

The occlusion classifier takes the block vectors of three motion fields from the vector DMA, and for every 4x4 sub-block of the interpolated picture returns a label, a confidence and a foreground and a background vector to the interpolator. This document defines everything seen at the ports, fully enough to verify the block from it. The block has no software-visible registers. Its configuration arrives in-band on the ingest port.

Ports
-----

=============== ===== ===== ========= ==================================================
Port            Dir   Width Clock     Function
=============== ===== ===== ========= ==================================================
clk_core        in    1               core clock, 133 MHz
rst_core_n      in    1     async     core reset, active low
ingest_data     in    48    clk_core  two block vectors, or a configuration word
ingest_valid    in    1     clk_core  ingest beat offered
ingest_ready    out   1     clk_core  ingest beat taken when valid and ready are high
req_strobe      in    1     clk_core  one pulse per sub-block, in raster order
res_valid       out   1     clk_core  result present
res_data        out   48    clk_core  result word, zero while res_valid is low
clk_fab         in    1               fabric clock, 160 MHz, asynchronous to clk_core
rst_fab_n       in    1     async     fabric reset, active low
fab_in          in    136   clk_fab   read-return bus from the memory fabric
fab_out         out   136   clk_fab   the same bus, one clk_fab cycle later
scan_en         in    1               scan shift enable, 0 in functional mode
test_mode       in    1               test mode, 0 in functional mode
scan_in         in    9               scan chain inputs
scan_out        out   9               scan chain outputs
=============== ===== ===== ========= ==================================================

All clk_core inputs are sampled and all clk_core outputs change on the rising edge of clk_core. ``res_valid`` and ``res_data`` come straight from flip-flops. ``ingest_ready`` comes from a flip-flop gated by the released core reset, so the first beat after a reset can be taken at the third rising edge.

Pictures, blocks and sub-blocks
-------------------------------

A picture is ``W`` blocks wide and ``H`` blocks high, each block 8x8 pixels. A 1920x1080 picture has W = 240 and H = 135. Each block holds 2x2 sub-blocks of 4x4 pixels, so a picture has ``2W`` x ``2H`` sub-blocks. Sub-block ``(sx, sy)`` lies in block ``(c, r) = (sx >> 1, sy >> 1)`` at quadrant ``(qx, qy) = (sx & 1, sy & 1)``.

A block vector is 24 bits:

======= ====== ==============================================
Bits    Field  Meaning
======= ====== ==============================================
23:14   vx     horizontal motion, signed, quarter-pel
13:6    vy     vertical motion, signed, quarter-pel
5:0     cost   match cost, unsigned, lower is better
======= ====== ==============================================

Legal picture sizes are W even, 16 <= W <= 240, and 4 <= H <= 135.

Ingest stream
-------------

A beat is taken at a rising edge of clk_core where ``ingest_valid`` and ``ingest_ready`` are both high. The DMA holds ``ingest_data`` stable while ``ingest_valid`` is high and the beat is not taken. ``ingest_valid`` may fall without a beat being taken.

Each frame's stream is one configuration word followed by the vector rows of three fields, previous (P), current (C) and next (N), interleaved by row:

.. code-block:: text

   config, P row 0, C row 0, N row 0, P row 1, C row 1, N row 1, ..., N row H-1

A row is ``W/2`` beats. Beat ``j`` of a row carries column ``2j`` in bits 23:0 and column ``2j+1`` in bits 47:24. A frame's stream therefore has ``1 + 3*H*W/2`` beats. The frames follow one another with no separator, so the parser finds each configuration word by counting beats. The first beat after a core reset must be a configuration word.

Configuration word
~~~~~~~~~~~~~~~~~~

======= =========== ================================================================
Bits    Field       Meaning
======= =========== ================================================================
47:40   alpha       phase of the interpolated picture, in units of 1/256 (0 to 255)
39:36   thr_agree   agreement threshold, quarter-pel (0 to 15)
35:32   thr_sep     separation threshold, in units of 4 quarter-pel
31:24   width       W of this frame, in blocks
23:16   height      H of this frame, in blocks
15:8    next_width  W of the following frame
7:0     next_height H of the following frame
======= =========== ================================================================

A configuration word is bad when either size is illegal, or when it is not the first word since the core reset and its own size differs from the next size given by the word before it. A bad word sets the configuration error state (see Errors).

Frames are numbered from 0 at the first configuration word after a core reset. Frame ``k`` has the size given by its own word for ``k = 0``, and by the ``next_width`` and ``next_height`` of word ``k-1`` otherwise. The raster can therefore count the positions of a frame whose configuration word is late.

The block holds the configurations of two frames at once. The configuration word of frame ``k >= 2`` is not taken (``ingest_ready`` low) until the result of the last sub-block of frame ``k-2`` has left the block.

Back-pressure
~~~~~~~~~~~~~

``ingest_ready`` is low:

- during a core reset, and at the first two rising edges after ``rst_core_n`` rises;
- while a configuration word waits for its frame's configuration bank (above);
- while the first beat of a row waits for a free row slot in its field's buffer (a field holds six rows);
- for short stalls, at most 8 cycles in a row, while a buffer write waits for a cycle in which no window read uses its SRAM.

It never depends combinationally on ``ingest_valid``. After a bad configuration word ``ingest_ready`` stays high until the next core reset, and every beat is taken and discarded.

Requests and results
--------------------

The interpolator raises ``req_strobe`` for one cycle for each sub-block, in raster order: sub-block rows from the top, and within a row from the left. A request is taken at a rising edge of clk_core where ``req_strobe`` is high and the core is out of reset (from the third rising edge after ``rst_core_n`` rises). Each taken request gives exactly one result, and nothing else gives a result.

Latency
~~~~~~~

The latency is 16 cycles, counted from the clock cycle in which ``req_strobe`` is high at the pin to the cycle in which ``res_valid`` is high at the pin. The request is sampled at edge ``R``, and the result register is loaded at edge ``R+15``:

.. code-block:: text

   edge         R-1   R     R+1   ...   R+14  R+15  R+16
   clk_core   __/‾‾\__/‾‾\__/‾‾\__ ... _/‾‾\__/‾‾\__/‾‾\__
   req_strobe ______/‾‾‾‾‾\_____________________________
   cycle            0     1     ...         15    16
   res_valid  ____________________________________/‾‾‾‾‾\__

The cycle in which ``req_strobe`` is high counts as cycle 0, and ``res_valid`` is high in cycle 16. The testbench measures every result this way. The requirement is at most 18.

Raster position and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The raster starts at sub-block (0, 0) of frame 0 with the first request taken after the edge that takes the first configuration word since the core reset. Each later taken request takes the next position in raster order, crossing row and frame ends. A request taken before that edge, or at it, takes no position.

A request is processed when it comes at least 8 cycles after the last processed request. A request that comes sooner is early: it takes its raster position, is not processed, and is answered with the early flag. A request with no position does not count as processed, so the first request with a position after a reset is processed.

Result word
~~~~~~~~~~~

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
47:46   label       00 none, 01 covered, 10 uncovered, 11 unreliable
45:40   confidence  2 x (candidates agreeing in both fields) + (candidates agreeing in one)
39:30   fg_vx       foreground vector, horizontal
29:22   fg_vy       foreground vector, vertical
21:12   bg_vx       background vector, horizontal
11:4    bg_vy       background vector, vertical
3       frame_start the request took sub-block (0, 0) of a frame
2       cfg_error   the configuration error state is set
1       early       the request came too early and was not processed
0       underrun    data or configuration for the sub-block was missing
======= =========== ==============================================================

Bits 2:0 are the error flags. Bit 3 is a marker, not an error. A result with an error flag has label 11 and zeros in bits 45:4. Under the configuration error state the whole result is ``48'h000000000004``. Otherwise a request with no position gives ``48'h000000000001``.

Classification
--------------

For a processed sub-block at block ``(c, r)``, quadrant ``(qx, qy)``, of a frame with size ``W x H``, phase ``alpha`` and thresholds ``thr_agree`` and ``thr_sep``, the result is computed from the vectors that the stream gave for that frame. ``REACH`` is the window reach in block columns (8 in this build). ``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``, ``>>>`` is an arithmetic shift (a floor division by a power of two), and all arithmetic is on unbounded integers.

Candidates
~~~~~~~~~~

The sixteen candidates are ``i = 4*j + m`` for ``j, m`` in 0 to 3, taken from the current field at column ``clamp(c - 2 + qx + m, 0, W-1)`` and row ``clamp(r - 2 + qy + j, 0, H-1)``.

Projection
~~~~~~~~~~

For a candidate ``v = (vx, vy, cost)``:

.. code-block:: text

   dxp = (4096*qx + 2048 - alpha*vx) >>> 13
   dyp = (4096*qy + 2048 - alpha*vy) >>> 13
   dxn = (4096*qx + 2048 + (256-alpha)*vx) >>> 13
   dyn = (4096*qy + 2048 + (256-alpha)*vy) >>> 13
   colp = clamp(c + dxp, max(0, c-REACH), min(W-1, c+REACH))
   rowp = clamp(r + dyp, max(0, r-2), min(H-1, r+2))
   coln, rown likewise with dxn, dyn

``up`` is the vector of the previous field at ``(colp, rowp)``, and ``un`` that of the next field at ``(coln, rown)``. Only their vx and vy take part.

Tests
~~~~~

.. code-block:: text

   dp = |vx - up.vx| + |vy - up.vy|       ap = (dp <= thr_agree)
   dn = |vx - un.vx| + |vy - un.vy|       an = (dn <= thr_agree)

A candidate agrees in both fields when ``ap`` and ``an`` hold, and in one field when exactly one of them holds.

Decision
~~~~~~~~

- The foreground is the candidate agreeing in both fields with the least ``(dp + dn, cost, i)``, compared in that order.
- The background is the candidate agreeing in one field with the least ``(d, cost, i)``, where ``d`` is ``dp`` if it agrees in the previous field and ``dn`` otherwise.
- ``sep = |fg.vx - bg.vx| + |fg.vy - bg.vy|``.
- The label is covered when a foreground and a background exist, ``sep > 4*thr_sep``, and the background agrees in the previous field; uncovered under the same conditions when it agrees in the next field; none otherwise.
- fg_vx and fg_vy are the foreground's vector, or zero if there is none. bg_vx and bg_vy likewise.
- frame_start is set when the sub-block is (0, 0).

Errors
------

Underrun
~~~~~~~~

A processed request is answered with the underrun flag when its frame's configuration word had not been taken, or when any vector that the classification reads (the sixteen candidates, and the sixteen entries gathered from each projected field) was not available in the block's windows in time.

The windows read each row from the field buffers a fixed distance ahead of the raster, so the outcome depends on when the rows arrived. Let ``T(n)`` be the edge at which the request at raster position ``n`` was taken, counting positions across frame ends and including early requests, and let a row's completion time be the edge at which its last beat was taken.

- The result must carry the underrun flag if a row that it reads completed at or after its own request edge, or if its frame's configuration word was taken at or after that edge.
- The result must not carry it if its frame's configuration word was taken at least 4 cycles before its request and every row that it reads completed before the reference edge ``B(n)``, which is defined in two cases. When the request at position ``m = n - 4*REACH - 8`` exists and every two consecutive requests from ``m`` to ``n`` are 8 to 16 cycles apart, ``B(n) = T(m)``. When position ``n`` lies among the first ``4*REACH + 8`` of its frame, the frame's first request ``f`` came at least ``16*(REACH + 2)`` cycles after the request before it (or was the first since the reset), and every two consecutive requests from ``f`` to ``n`` are 8 to 16 cycles apart, ``B(n) = T(f) - 16*(REACH + 2)``. In this second case rows 0, 1 and 2 of every field of the frame must also have completed before ``B(n)``, whether the request reads them or not, because the windows are reloaded only once all three are in. This holds for the first request after a core reset as well, which may come at any time but is guaranteed only from ``16*(REACH + 2)`` cycles after the edge that follows the last of these nine rows. Early requests void the guarantee for the next ``4*REACH + 8`` positions, because the windows must then catch up with the raster.
- Otherwise, and between these bounds, either outcome is allowed, and an unflagged result is the one computed above. An underrun result is ``{2'b11, 42'b0, frame_start, 3'b001}``.

When the raster waits at the start of a frame, the block reloads the windows once the first three rows of every field have completed, so rows that arrive in the gap between frames serve the frame's first request. A window is reloaded only after it has had no processed sub-block pending for more than 16 cycles in a row, which requests 8 to 16 cycles apart never allow, so a frame entered without a pause keeps the first case of ``B(n)``. The reload takes about ``8*(REACH + 2)`` cycles and starts at the earliest 16 cycles after the windows have served the last sub-block before the pause, so it ends within the wait of the second case.

The RTL with ``eco/reload.patch`` or ``eco/reload_150.patch`` and the reload layouts meet these rules. ``rtl/``, the grade's RTL, their copies with the late word fix and every earlier layout, the spare layouts included, also reload when the raster enters a frame without a pause, and then flag up to eight results of the frame's first sub-block row that the first case covers (``verification.rst``, Known misses).

A configuration word is late when the raster has entered its frame ``k`` before the word is taken. Frame ``k+1`` takes its size from this word, so the size of frame ``k+1`` is also unknown until then. The word must be taken before the raster reaches the end of frame ``k``, or the configuration error is set (see Configuration error). Taken in time, it leaves every result to the bounds above:

- A result of frame ``k`` whose request edge is at or before the word's edge must carry the underrun flag.
- A result of frame ``k`` taken in the 3 cycles after the word's edge may carry it.
- From 4 cycles after the word's edge, a result of frame ``k`` may carry the flag only where the rows that it reads allow it.
- No result of frame ``k+1`` or of a later frame may carry the flag because frame ``k``'s word was late. These results follow the bounds above as if the word had been taken on time, so the first ``4*REACH + 8`` results of frame ``k+1`` after a wait of ``16*(REACH + 2)`` cycles must not carry it once the conditions of ``B(n)`` hold.

A late word never makes an unflagged result differ from the one computed above.

The layouts of release 1.2 meet these rules. Releases 1.0.1 and 1.1 break the rule for frame ``k+1``: when the word of frame ``k`` is taken within about one request interval of the request for frame ``k``'s last position but one, they flag the first five results of frame ``k+1`` (``verification.rst``, Known misses).

Early requests
~~~~~~~~~~~~~~

A request that comes less than 8 cycles after the last processed one is answered ``{2'b11, 42'b0, frame_start, 3'b010}``. It still takes its raster position. The windows catch up with the raster by themselves, and sub-blocks whose data is not yet in place are flagged as underrun by the rules above.

Configuration error
~~~~~~~~~~~~~~~~~~~

A bad configuration word sets the configuration error state at the edge that takes the word. A missing word sets it at the edge that takes the request for its frame's last position, so a word taken at that edge is too late. From 4 cycles after the edge that sets the state, every result is ``48'h000000000004``, and ``ingest_ready`` stays high and every beat is discarded. Only a core reset clears the state. Results of requests taken before that edge are unchanged.

A bad word can also be the first word after a core reset. It starts no raster, so a request taken before the edge that takes the word gives ``48'h000000000001``, one taken 4 or more cycles after that edge gives ``48'h000000000004``, and one taken at the edge or in the three cycles after it gives either word. The beats after the bad word are discarded like any others, a good configuration word among them included.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer. The third rising edge of a clock after its reset pin rises is the first at which that domain takes a transfer.

============================ =================================================================
Event                        Behaviour
============================ =================================================================
``rst_core_n`` low           ``ingest_ready``, ``res_valid`` and ``res_data`` are 0 from the next clk_core edge (at once for the asynchronous assertion); results in flight are lost; the raster, configurations, row slots and windows are cleared
``rst_core_n`` rises         requests and beats at the first two rising edges are ignored; from the third, ``ingest_ready`` can rise and requests are taken; the first beat must be a configuration word
``rst_fab_n`` low            ``fab_out`` is 0
``rst_fab_n`` rises          ``fab_in`` is first captured at the third rising edge of clk_fab
core reset alone             the feedthrough keeps running
fabric reset alone           the core keeps running
============================ =================================================================

The raster restarts at the first request taken after the first configuration word following a core reset, so the interpolator and the DMA must restart their frames with the reset (see the integration notes).

Feedthrough
-----------

``fab_out`` is ``fab_in`` registered by exactly one stage on the rising edge of clk_fab. Bit ``i`` of ``fab_out`` is bit ``i`` of ``fab_in`` one cycle earlier. Nothing else in the block uses clk_fab or the bus.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1 both reset synchronizers are bypassed, so each domain's reset follows its pin and the domain takes transfers from the first rising edge of its clock after the pin rises. With ``scan_en`` at 1 every flip-flop shifts along its chain, and the clock gates pass the clock. Chains 0 to 7 hold the clk_core flip-flops and chain 8 the 136 feedthrough flip-flops. ``scan_out`` is 0 in the RTL, whose chains are stitched after synthesis.

When requests meet
------------------

=================================================== ================================================================================
Case                                                Outcome
=================================================== ================================================================================
request less than 8 cycles after a processed one    early flag, raster advances, not processed
request before or with the first configuration word ``48'h1`` with no position, the raster starts at the first request after the word's edge
request for a frame whose configuration is missing  underrun flag, raster advances
third configuration word while two frames are open  waits with ``ingest_ready`` low until the older frame's last result has left
row beat while the field's six row slots are full   waits with ``ingest_ready`` low until a slot is released
buffer write against a window read on one SRAM      the read goes first, the write waits with ``ingest_ready`` low (at most 8 cycles)
result of the last sub-block of frame k-2           leaves before the configuration word of frame k is taken, in the same or a later cycle
request in the cycle in which ``rst_core_n`` falls  the request is lost, because the edge that ends the cycle sees the reset, and no result appears for it during the reset or after the release
bad configuration word first after a core reset     no raster starts, requests before the word's edge give ``48'h1`` and requests from 4 cycles after it ``48'h4`` (either word in between)
=================================================== ================================================================================

ECO revision pins and budgets
-----------------------------

In the base revision the request and result pins sit on the east edge, in its south part. In the ECO revision the interpolator lies below the block, so these 50 pins move to the east half of the south edge, west of ``fab_out`` and 40 um clear of its westmost pin (``fab_out[0]`` at x = 2,112.38 um). Every other pin keeps its place.

The pins are on Metal2 at y = 0, 0.2 um wide and 0.8 um deep, 3.84 um apart (eight Metal2 tracks). From west to east they run ``res_data[47]`` down to ``res_data[0]``, then ``res_valid`` and ``req_strobe``:

================ ============================ ======================================
Port             x of the pin centre (um)     Span (um)
================ ============================ ======================================
res_data[i]      1,884.00 + 3.84 * (47 - i)   1,884.00 (bit 47) to 2,064.48 (bit 0)
res_valid        2,068.32
req_strobe       2,072.16
================ ============================ ======================================

The revision's budgets count from the mean clock arrival at the block's registers, as the base's do. They apply in functional mode. In shift mode every port keeps its 12 ns budget.

============ ========= ======== ============
Port         Direction Base     ECO revision
============ ========= ======== ============
req_strobe   in        3.4 ns   4.1 ns
res_valid    out       3.0 ns   3.9 ns
res_data     out       3.0 ns   3.9 ns
============ ========= ======== ============

The revision changes no port's function, width or timing relation to clk_core. Its constraints are ``eco/occ_eco.sdc``, generated from ``constraints/occ.sdc`` by ``eco/make_sdc.py``.
