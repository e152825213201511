Integration notes
=================

The occlusion classifier is a hard block of the frame-rate converter. It is delivered as a GDS with its LEF abstract, Liberty models at the slow, typical and fast corners, the routed netlist, SPEF and the constraints, for two revisions: the base floorplan and the ECO revision in which the interpolator moves below the block. The port behaviour is specified in ``interface.rst``.

Clocks and resets
-----------------

- clk_core is 133 MHz and clk_fab 160 MHz. They are asynchronous, and no path crosses between them inside the block, so the top needs no exception between them beyond declaring them asynchronous.
- In scan shift both clocks run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` at 1.
- Each reset is asserted asynchronously and released through a synchronizer in the block. The first transfer of a domain is taken at the third rising edge of its clock after its reset pin rises.
- ``rst_core_n`` and ``rst_fab_n`` may be asserted separately. A fabric reset alone drives ``fab_out`` to zero and leaves the core running. A core reset alone leaves the feedthrough running.

Restart after a core reset
--------------------------

The request port carries no position, so the block and the interpolator must agree where a frame starts:

- The vector DMA must restart its stream with a configuration word after every core reset.
- The interpolator must restart its frame after every core reset and must not send the new frame's first request until the DMA's first configuration word has been taken. Requests before that are answered with the underrun flag and do not move the raster.
- Result bit 3 marks the first sub-block of each frame, so the interpolator can check its own count against the block's.

Vector DMA
----------

- Each frame's stream opens with a configuration word that also states the next frame's size. A change of picture size must therefore be known one frame ahead.
- The rows of a frame should complete well ahead of the requests that read them. A result is guaranteed free of underrun when every row it reads completed ``4*REACH + 8`` requests before it (about 320 cycles at the full rate and ``REACH`` 8) while the requests come no more than 16 cycles apart. At a frame start after a gap, rows 0 to 2 of every field should complete ``16*(REACH+2)`` cycles (160) before the frame's first request.
- The DMA may run ahead by up to six rows per field. ``ingest_ready`` then holds it back.
- After a bad configuration word the block takes and discards everything until a core reset, and flags every result with the configuration error. The DMA must not try to resynchronize without a reset.

Interpolator
------------

- Requests come one per sub-block in raster order and at least 8 cycles apart. A request that comes sooner is answered with the early flag at the same latency.
- Every result comes exactly 16 cycles after its request by the count in ``interface.rst``, so the interpolator can take results without a FIFO.
- A result with any of bits 2:0 set has label 11 (unreliable) and zero vectors.

Pins and floorplan
------------------

- Ingest pins are on the west edge. In the base revision the request and result pins are on the east edge, in its south part. In the ECO revision they move to the east half of the south edge.
- ``fab_in`` enters at the east end of the north edge and ``fab_out`` leaves directly below it on the south edge, in the top's bit order with bit 0 westmost. The bus passes through the block in one register stage, so the top can route it straight through.
- Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1 stripes. TopMetal2 is free for the chip, whose straps connect to the TopMetal1 pins where they cross them.

Timing budgets
--------------

All budgets count from the mean clock arrival at the block's registers.

============ ========= ======== ===================
Ports        Direction Base     ECO revision
============ ========= ======== ===================
ingest_*     in, out   3.0 ns   3.0 ns
req_strobe   in        3.4 ns   4.1 ns
res_*        out       3.0 ns   3.9 ns
fab_in       in        3.1 ns   3.1 ns
fab_out      out       3.1 ns   3.1 ns
============ ========= ======== ===================

The drivers are modelled as ``sg13g2_buf_4`` and the loads as 10 fF.

Power
-----

The static IR-drop limit of 3% per rail is shared between the block and the chip's grid above it, since their drops add. We hold the block's own drop to half of it (1.5%) and report it in the run records, so that the chip keeps the other half.

The block's drop is measured from the points where the chip's TopMetal2 straps cross its TopMetal1 pins. We assume horizontal straps with one VDD and one VSS strap every 150 um, VSS half a pitch above VDD. A chip grid that is sparser than that must be checked against the block's own drop again. ``scripts/power_sources.tcl`` writes these points into ``signoff/occ.power.toml`` from the final database.
