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
- In releases 1.0.1 and 1.1, a configuration word that is taken within about one request interval of the request for the previous frame's last position but one can make the block flag the first five results of the frame after it as underrun, where ``interface.rst`` guarantees none (a known miss of both, ``verification.rst``). No result was wrong, only flagged. The fixed layouts of release 1.2 (below) follow ``interface.rst`` in that case. With the older layouts the DMA should deliver each configuration word well before the previous frame's last requests, as in every other run, in which the word is in at least 200 cycles before that frame ends.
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

Hand-off views
--------------

Each revision's views are built by one make target from that revision's final database, GDS, netlist and SDC folder. The Makefile takes the rules with ``include flow/views.mk``. ``make views`` builds the base revision into ``build/views/base``, and ``make views VIEWS_REVISION=eco`` the ECO revision into ``build/views/eco``. The views are built, not committed.

========================================= =================================================================
File under the revision's folder          Content
========================================= =================================================================
``occ.gds``                               GDS, copied
``occ.v``                                 routed netlist without supply pins, copied
``occ.pg.v``                              routed netlist with ``VDD`` and ``VSS``, written from the database
``spef/occ_CORNER.spef``                  parasitics of the routed wires, one file for each corner
``sdc/func.sdc``, ``sdc/shift.sdc``       each mode's constraints as plain SDC commands
``occ.lef``                               LEF abstract
``lib/occ_CORNER.lib``                    Liberty timing model of mode ``func``, one for each corner
========================================= =================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The SRAM has no view at -40C, so the fast corner takes its ``fast_1p32V_m55C`` view, as the flow does.

=================== =========================== ================================
Variable            Base (default)              ECO revision
=================== =========================== ================================
``VIEWS_REVISION``  ``base``                    ``eco``
``VIEWS_DB``        ``build/occ/final/occ.odb`` ``build/occ_eco/final/occ.odb``
``VIEWS_GDS``       ``build/occ/final/occ.gds`` ``build/occ_eco/final/occ.gds``
``VIEWS_NETLIST``   ``build/occ/final/occ.v``   ``build/occ_eco/final/occ.v``
``VIEWS_SDC_DIR``   ``constraints``             ``build/occ_eco/final``
``VIEWS_DIR``       ``build/views/base``        ``build/views/eco``
``VIEWS_THREADS``   3                           3
=================== =========================== ================================

The SDC folder must hold ``func.sdc`` and ``shift.sdc``. Each step is an OpenROAD session on the full design, and the rules run them one at a time.

How they are built
~~~~~~~~~~~~~~~~~~

- Parasitics are extracted once by OpenRCX with the kit's ``IHP_rcx_patterns.rules``. That deck holds a single model and no minimum or maximum RC variant, so each corner's SPEF is that extraction with its capacitance unit scaled as sign-off scales it: 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast. The Liberty view of each corner is written from its own SPEF, so the views and sign-off see the same wire load.
- Each mode's SDC is read with all three corners loaded and the clock tree marked as built, so every port budget refers to the register nearest the mean clock arrival at all corners. OpenSTA's ``write_sdc`` then writes it as plain commands, with the budgets' reference registers named as pins. A warning while the SDC is read stops the step.
- The LEF abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which blocks Metal1 to Metal5 over the whole outline. Its TopMetal1 obstruction is dropped, so that TopMetal1 holds only the supply pins. Before that the step checks that every TopMetal1 shape of ``VDD`` and ``VSS``, via tops included, lies inside a supply pin. Signals route no higher than Metal5.
- Each Liberty view is written by ``write_timing_model`` in an OpenROAD session of its own, with only that corner's cell and SRAM Liberty loaded and that corner's SPEF read. No other corner's delays can then enter it. The constraints are those of ``sdc/func.sdc`` without ``set_driving_cell`` and ``set_load``, written to the build folder. The tool counts a driving cell at the clock port into every arc, and it keeps the SDC's port load inside each clock-to-output arc while the arc's table adds the top's load again. A trial slow view written with the 10 fF load still in place read 41 to 53 ps above the block's own clock-to-output, and the comparison below failed on 372 of 1,116 arcs (a trial on the routed database of commit 3258ec8, run by hand with the load left in).
- The supply ports, which ``write_timing_model`` writes as plain inputs, become ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage. The cell's ``area`` attribute gets the semicolon that the writer leaves out.

Checks
~~~~~~

``make check-views`` runs every check and fails if any fails. The figures are from the views of commit bba9d6b, built from the routed database of commit 3258ec8 (its ``build/occ/final``) with ``make views check-views`` and ``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_NETLIST`` pointing there. The views took 3 min 52 s at 3 threads and the checks 2 min 55 s.

In the release run of commit dc35e34 every check passed on both revisions. The read-back passed, ``sdc/func.sdc`` read setup 0.240 ns and hold 0.210 ns on the base (0.059 and 0.210 ns on the ECO revision) at the slow corner, and all 1,116 arcs of each corner agreed within 0.01 ps on the base and 0.10 ps on the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - What
     - Result
   * - LEF and Liberty read back
     - OpenROAD reads the LEF and every Liberty view (``flow/views_readback.tcl``): class BLOCK, ``VDD`` and ``VSS`` on TopMetal1 alone, every signal pin on its revision's edge on Metal2 to Metal5, Metal1 to Metal5 blocked over the whole outline and no other obstruction, and each view with exactly the LEF's signal pins in the same directions
     - pass: 396 signal pins, 30 ``VDD`` and 31 ``VSS`` stripes
   * - Supply shapes
     - every TopMetal1 shape of ``VDD`` and ``VSS`` inside a supply pin, in the layout step
     - 11,014 shapes, all inside
   * - Netlist and SPEF
     - OpenSTA links ``occ.v`` and reads each corner's SPEF, and every driver with a load must be annotated
     - 650 drivers without parasitics, none with a load (clock-tree dummy loads and one tie cell)
   * - Mode SDC
     - OpenSTA reads ``sdc/func.sdc`` and ``sdc/shift.sdc`` on the netlist with the slow SPEF without a message
     - func: setup -0.016 ns, hold -0.149 ns. shift: setup 2.855 ns, hold -0.149 ns
   * - Port arcs
     - ``scripts/check_views.tcl`` and ``scripts/check_views.py``, below
     - 1,116 arcs at each corner, largest difference 0.50, 0.44 and 0.38 ps (slow, typ, fast)

The readback expects these edges:

.. list-table::
   :header-rows: 1

   * - Pins
     - Base
     - ECO revision
   * - ``ingest_data``, ``ingest_valid``, ``ingest_ready``
     - west
     - west
   * - ``fab_in``, ``clk_fab``, ``rst_fab_n``
     - north
     - north
   * - ``fab_out``
     - south
     - south
   * - ``req_strobe``, ``res_valid``, ``res_data``
     - east
     - south, east half
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - east

The port arcs are compared with the block's own timing at the same corner. OpenSTA times ``occ.v`` with the corner's SPEF and the view's ``func`` constraints under the conditions that ``write_timing_model`` uses: no derate, no clock uncertainty and no driving cell, each input launched at zero on its clock, and each output required at the ideal clock edge with a 10 fF load. The setup arc is then the period less the setup slack, the hold arc the negated hold slack, and the clock-to-output arc the period less the slack. From the view, a check arc is its scalar value, and a clock-to-output arc is its table at 10 fF plus the pin's own capacitance, which OpenSTA adds to the load of the net that the pin drives. The arcs are setup and hold, rise and fall, of ``req_strobe``, ``ingest_data``, ``ingest_valid`` and ``fab_in``, and rising and falling clock-to-output of ``res_valid``, ``res_data``, ``ingest_ready`` and ``fab_out``. A difference above 10 ps, a tenth of the step in which the budgets are given, fails the check, and so does an arc missing on either side or a line that cannot be parsed.

=========================================== ========== ========== ==========
View arc (ns)                               slow       typ        fast
=========================================== ========== ========== ==========
``req_strobe`` setup, rising input          1.1305     0.6564     0.3758
``req_strobe`` hold, rising input           -0.1591    -0.0595    0.0163
``ingest_data[0]`` setup, rising input      -0.4719    -0.3543    -0.2817
``ingest_data[0]`` hold, rising input       0.6075     0.4361     0.3367
``fab_in[0]`` setup, rising input           0.2202     0.1150     0.0679
``res_data[0]`` clock-to-output, rising     2.0566     1.3508     0.9542
``ingest_ready`` clock-to-output, rising    4.0096     2.6125     1.7850
``fab_out[0]`` clock-to-output, rising      1.1948     0.7650     0.5204
largest difference to the block (ps)        0.50       0.44       0.38
=========================================== ========== ========== ==========

``make check-views-bad-input`` shows each check failing on a bad input in the build folder. A copy of the slow view whose ``req_strobe`` setup arc is 50 ps larger fails the comparison on that arc alone. The base LEF checked against the ECO revision's edges fails on 50 pins (``req_strobe``, ``res_valid`` and ``res_data``). A copy of ``sdc/func.sdc`` with an input delay on a port that does not exist stops the SDC read. The supply-shape check stopped the layout step on a copy of the database from which the ``VSS`` pin had been removed (run by hand).

Timing the block at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The views contain the block's clock tree. Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every setup, hold and clock-to-output arc counts from the clock pin, so it includes the insertion delay. The top must time the block with propagated clocks and balance its own tree against these latencies. With an ideal clock at the top, OpenSTA takes that latency out of the clock-to-output arcs again, as a small wrapper around the slow view showed (run by hand).
- The arcs carry no on-chip variation derate and no clock uncertainty. The top applies its own, to the check arcs too.
- The arcs assume an ideal transition at every input, including the clock pins. The top times its drivers into the pin capacitance that the view gives.
- The Liberty views are written in mode ``func``, where ``scan_en`` and ``test_mode`` are held at 0, so these two pins have no arcs. Shift mode is timed from the netlist, the SPEF and ``sdc/shift.sdc``.
- ``sdc/func.sdc`` and ``sdc/shift.sdc`` are the block's own constraints. They name pins inside the block (the budgets' reference registers) and serve to time the block alone, not as part of the top's SDC.
- ``VDD`` and ``VSS`` are ``pg_pin`` groups in the Liberty views at 1.08, 1.20 and 1.32 V, ports of ``occ.pg.v`` and absent from ``occ.v``.

================ ================== ================== ==================
Clock (ns)       slow               typ                fast
================ ================== ================== ==================
``clk_core``     1.270 to 1.683     0.855 to 1.187     0.621 to 0.905
``clk_fab``      0.443 to 0.555     0.291 to 0.409     0.202 to 0.326
================ ================== ================== ==================

The table gives the rising-edge clock tree path of each view, least to greatest, from the same build.

Revisions
~~~~~~~~~

The same target builds both revisions, each from its own database, netlist and SDC folder. The top takes the base revision until the revised top floorplan is approved, and the ECO revision after that. In the ECO revision ``req_strobe``, ``res_valid`` and ``res_data`` sit on the east half of the south edge, with a request input delay of 4.1 ns and a result output delay of 3.9 ns. Its netlist, SPEF and Liberty views carry the ECO's added and resized cells, while the clock tree, SRAM placement and feedthrough registers are those of the base. Each revision's LEF is checked against its own edges, and its arcs against its own timing.

Speed grades
~~~~~~~~~~~~

Two grades of the block are delivered, each in both revisions. Their ports, pins, outline, budgets in nanoseconds, latency and behaviour at the ports are the same, so the top can take either one.

=============== =================================== ===================================================
Item            133 MHz (release 1.0.1)             150 MHz grade
=============== =================================== ===================================================
clk_core        7.518 ns                            6.666 ns
RTL             ``rtl/``                            ``rtl/`` with ``grade_150/rtl.patch``
base views      ``make views``                      ``make views GRADE=150`` (``build/views/occ_150_base``)
ECO views       ``make views VIEWS_REVISION=eco``   ``make views VIEWS_REVISION=eco GRADE=150``
                                                    (``build/views/occ_150_eco``)
SDC             ``sdc/func.sdc`` at 7.518 ns        ``sdc/func.sdc`` at 6.666 ns, written with
                                                    ``CORE_PERIOD_NS`` 6.666
sign-off        ``occ``, ``occ_eco``                ``occ_150``, ``occ_150_eco``
=============== =================================== ===================================================

The committed SDC files are the same for both grades. They read the clk_core period from ``CORE_PERIOD_NS`` and fall back to 7.518 ns, so a top that reads ``constraints/func.sdc`` or ``eco/func.sdc`` for the 150 MHz grade must set that variable to 6.666 first. The views' ``sdc/func.sdc`` files are plain SDC with the period written in. The grade's netlist differs from the release's inside the block only. Its request port register (``u_seq/request``) is the only load of ``req_strobe``, which the top sees in the Liberty view as a setup arc to one flip-flop.

Fixed layouts (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 carries the loader fix for a late configuration word as a functional ECO on each of the four released layouts. The ports, pins, outline, clock tree, SRAMs and feedthrough registers of each fixed layout are those of the layout it starts from, and so are its budgets and SDC, so the top takes the fixed layout in the place of its start with no change of its own floorplan or constraints.

=================== ========================= =============================== ======================= ==================================
Fixed layout        Starts from               Netlist, GDS, database          Views (``make ...``)    SDC
=================== ========================= =============================== ======================= ==================================
``occ_fix``         ``occ`` (1.0.1 base)      ``build/occ_fix/final``         ``fix-views``           ``constraints/func.sdc``
``occ_eco_fix``     ``occ_eco`` (1.0.1 ECO)   ``build/occ_eco_fix/final``     ``fix-eco-views``       ``eco/func.sdc``
``occ_150_fix``     ``occ_150`` (1.1 base)    ``build/occ_150_fix/final``     ``grade-fix-views``     ``constraints/func.sdc``, 6.666 ns
``occ_150_eco_fix`` ``occ_150_eco`` (1.1 ECO) ``build/occ_150_eco_fix/final`` ``grade-fix-eco-views`` ``eco/func.sdc``, 6.666 ns
=================== ========================= =============================== ======================= ==================================

The views go to ``build/views/NAME`` and are built and checked as those of the starts. The SDC files are the starts' own, and the 150 MHz grade's are read with ``CORE_PERIOD_NS`` at 6.666 as before.

For the top's own ECO the block's netlist changes inside the three loaders alone. Each fixed layout adds 142 cells and removes, resizes and moves none:

- In each of ``u_loader_prev``, ``u_loader_cur`` and ``u_loader_next``: ``late_word_reload_gate``, ``late_word_reload_trunk``, ``late_word_reload_buffer_0`` to ``_4`` and ``late_word_clear_gate_0`` to ``_39``, 47 cells named under the loader.
- One antenna diode: ``ANTENNA_814`` in ``occ_fix``, ``ANTENNA_815`` in ``occ_eco_fix`` and ``ANTENNA_954`` in both of the grade's.
- The D pins of the 120 flops ``u_loader_*/stage_rows[N]$_DFFE_*`` move from their start nets to the new ``late_word_stage_rows_d_N`` nets. The start D nets now end at the clear gates.

``reports/fix.late_word.txt`` in each build folder lists every register with its clear gate, row buffer and both D nets. No port buffer and no clock-tree cell changes, and the Liberty views are written from each fixed layout's own database and SPEF.

Spare layouts (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds spare cells to each of the four fixed layouts, so that a later fix of a few gates changes only metal and via masks. Ports, pins, outline, clock tree, SRAMs, feedthrough registers, budgets and SDC are those of the fixed layout, so the top takes a spare layout in the place of its fixed layout with no change of its own.

===================== ===================== ================================= ========================= ==================================
Spare layout          Starts from           Netlist, GDS, database            Views (``make ...``)      SDC
===================== ===================== ================================= ========================= ==================================
``occ_spare``         ``occ_fix``           ``build/occ_spare/final``         ``spare-views``           ``constraints/func.sdc``
``occ_eco_spare``     ``occ_eco_fix``       ``build/occ_eco_spare/final``     ``spare-eco-views``       ``eco/func.sdc``
``occ_150_spare``     ``occ_150_fix``       ``build/occ_150_spare/final``     ``grade-spare-views``     ``constraints/func.sdc``, 6.666 ns
``occ_150_eco_spare`` ``occ_150_eco_fix``   ``build/occ_150_eco_spare/final`` ``grade-spare-eco-views`` ``eco/func.sdc``, 6.666 ns
===================== ===================== ================================= ========================= ==================================

Each layout holds one cluster of 21 spare cells for each 200 x 200 um tile of the core of which at least a third is standard-cell rows outside the SRAMs, their halos, the decision fence and the fabric band: 71 clusters and 1,491 cells. Tiles are named ``x<column>y<row>`` from the core's lower left corner, and the cells ``spare_<tile>_<kind>_<n>``.

========== ======================== ===== =============
Kind       Cell                     Count Inputs tied to
========== ======================== ===== =============
inv        ``sg13g2_inv_2``         2     low
buf        ``sg13g2_buf_2``, ``_4`` 2     low
nand2      ``sg13g2_nand2_2``       2     high
nor2       ``sg13g2_nor2_2``        2     low
nand2b     ``sg13g2_nand2b_2``      1     high
nor2b      ``sg13g2_nor2b_2``       1     low
a21oi      ``sg13g2_a21oi_2``       1     high
o21ai      ``sg13g2_o21ai_1``       1     low
xor2       ``sg13g2_xor2_1``        1     low
mux2       ``sg13g2_mux2_2``        1     low
sdfrbpq    ``sg13g2_sdfrbpq_1``     1     low
dlygate    ``sg13g2_dlygate4sd3_1`` 2     low
diode      ``sg13g2_antennanp``     2     low
tielo      ``sg13g2_tielo``         1     drives ``spare_<tile>_low``
tiehi      ``sg13g2_tiehi``         1     drives ``spare_<tile>_high``
========== ======================== ===== =============

Outputs are open and every spare is ``dont_touch``. The spare flop sits in reset with its clock tied low, so it is no sink of the clock tree, it holds 0 and it is on no scan chain. The netlist, SPEF and Liberty views of a spare layout carry the spares, which draw only leakage. ``reports/spare.spare.txt`` in each build folder gives every spare with its place, and the census (``make spare-census``) the largest distance from any cell to the nearest free spare of each kind.

Reload layouts (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reload layouts carry the loader fix for a reload between two sub-blocks of continuous traffic (``eco/reload.patch``, ``eco/reload_150.patch``) as a metal-only change of the spare layouts. Cells, places, fill, ports, pins, outline, budgets and SDC are those of the spare layout, so the top takes a reload layout in the place of its spare layout with no change of its own, and the base layers of the mask set stay as they were.

======================= ======================= =================================== ========================== ==================================
Reload layout           Starts from             Netlist, GDS, database              Views (``make ...``)       SDC
======================= ======================= =================================== ========================== ==================================
``occ_reload``          ``occ_spare``           ``build/occ_reload/final``          ``reload-views``           ``constraints/func.sdc``
``occ_eco_reload``      ``occ_eco_spare``       ``build/occ_eco_reload/final``      ``reload-eco-views``       ``eco/func.sdc``
``occ_150_reload``      ``occ_150_spare``       ``build/occ_150_reload/final``      ``grade-reload-views``     ``constraints/func.sdc``, 6.666 ns
``occ_150_eco_reload``  ``occ_150_eco_spare``   ``build/occ_150_eco_reload/final``  ``grade-reload-eco-views`` ``eco/func.sdc``, 6.666 ns
======================= ======================= =================================== ========================== ==================================

Each loader gets a five-bit count of idle cycles in 24 spare cells: five flops, which reset to 0 as ``idle_count`` does, and 19 gates (``eco/reload.change`` and ``eco/reload_150.change``, written by ``eco/reload_change.py``, which checks the gates against the patch's counter in all 32 states of the flops with both values of ``idle``). The loads of the loader's idle net inside the loader move to the new net ``reload_<loader>_idle_long``, which is ``idle && idle_count[4]``. It is a multiplexer selected by bit 4, so the reload's path gains one gate after ``idle`` and one after the flop. Every reset net inside the loaders already has eight loads, so the counter flops take the clock leaf, reset net and chain place of a sequencer result register near the loader. ``reports/metal.metal.txt`` in each build folder lists every spare taken, with its tile, distance and new net, and each flop's clock leaf, reset net and chain place.

The grade's change also takes one wire off the write data bit 26 net ``net9768``. In the spare layouts the ``sg13g2_buf_4`` ``gain9778`` drives the SRAMs of ``u_fbuf_cur_0`` and ``u_fbuf_cur_1``, the ``sg13g2_buf_8`` ``load_slew12529`` beside it and a 500 um branch to the buffer ``wire12528``, and ``u_fbuf_cur_0/u_sram/A_DIN[26]`` had 0.6 ps of slew to spare. The new wires of the change took it over the SRAM's limit, so the branch now hangs on the output of ``load_slew12529`` (``rewire`` in ``eco/reload_150.change``), and the two SRAMs of ``u_fbuf_cur_2`` and ``u_fbuf_next_0`` on that net become the worst of the bit. The cells stay as they were.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix of a few gates on a spare layout is made by ``eco/metal.tcl`` from a change file, which names each gate by its function with its input and output nets, each load that moves to a new net, and each load that moves onto a net that an untouched cell drives (``rewire``, refused where the driver lies in the load's own combinational fan-out). For each gate the script takes the nearest free spare of that function, clears its ``dont_touch``, takes its inputs off the ties and connects it. It stops when a function has no free spare within its reach (200 um, or ``ECO_SPARE_REACH``; the reload rounds take 400 um). It adds, moves and resizes no cell, and fill stays as it is. A spare flop that copies or serves a register takes that register's clock net, on a leaf with fewer than 8 sinks, and its reset connection, and it joins a scan chain of its own clock after the nearest flop of that clock. That flop's Q net is routed again, so a flop whose Q net must keep its wire can be left out of the chain places (``METAL_CHAIN_AVOID``), as the grade's reload rounds do for one flop beside an SRAM data input with 0.6 ps of slew to spare. Hold is timed at the fast corner in ``func`` and ``shift`` before routing. Only the changed nets are routed, together with every net whose wire covers a taken spare on Metal1 or Metal2, a spare diode included. Every other wire is held. Held wires over a taken spare's pins left Metal2 shorts beside the new connections, and in an antenna round they stopped the router. An antenna violation is met by a change of layer or by a cluster's spare diode. In the reload rounds the diodes are taken after the round's route, and a second session from the round's database routes their nets with the nets of any marker that the round left and every net whose extracted network leaves its pins in pieces (``eco/spef_pieces.py`` on the round's SPEF), with no antenna repair of its own. A second detailed route in the round's session stopped the router (DRT-0053). The build stops when the second session leaves a marker, an antenna violation, a changed cell or a net in pieces. A cluster whose spares must not be taken can be named in ``METAL_SPARE_AVOID``, as the grade's ECO revision does for ``x05y06``: with three of its spares taken, the router wired its tie net twice so that the extracted network had two pieces, although the layout joins.

After such a fix the block delivers a new GDS in which only the metal and via layers differ from the spare layout, with a new netlist, SPEF, Liberty views at the three corners and LEF from the same targets. The SDC stays the layout's own unless the fix adds a register that a constraint must name. Sign-off judges the result against the spare layout with ``base_layers`` kept (the same cells in the same places, fill too). A fix that needs more than the nearby spares, or a cell kind that no cluster holds, is an all-layer ECO, as the late word fix of release 1.2 was. The procedure was first run end to end on ``occ_150_eco_spare`` as a dry run that leaves the function as it is (``occ_150_eco_metal``, ``runs/2026-12-25-metal-dry-run.rst``), a layout that qualifies the procedure and is not for the top. The reload layouts are its first fix of the function (``runs/2026-12-26-reload-fix.rst``).

Clock wires
~~~~~~~~~~~

The 38 upper nets of the clock trees (the roots ``clk_core`` and ``clk_fab``, the trunk ``clk_core_regs``, the gated row and window roots and the first levels below them) carry a non-default rule from the tree builder. Each rule keeps the default width and doubles the spacing (0.42 um on Metal2 to Metal5) and has no shield. The flow asks for none, and the rules are the same in every layout. No leaf net carries one. With that spacing no same-layer wire comes close enough to couple in the kit's extraction rules, which give lateral coupling only at the minimum spacing, so the tree's figures in the start layouts hold no coupling at all.

The held route gives the router every kept wire as a shape without its rule. A net that is routed again beside a held clock wire is therefore allowed the default 0.21 um, and the router reports no marker. In the spare rounds 19 nets routed again over new spares and diodes took the tracks next to ``clk_core_regs`` for 840 um, and its capacitance rose from 161 to 209 fF (typical), all of it coupling (``runs/2026-12-25-clean-run-1.3.rst``). The capture clock of the 133 MHz layouts' worst hold path arrives 33 ps later, and that hold slack fell from +0.037 to +0.015 ns. Across the 38 rule nets the coupling rose from 12 to 602 fF.

A metal-only fix uses the same held route, so it can move clock arrival in the same way. Until the held route keeps the rule's clearance, a fix must:

- route no changed net on a track next to a clock net that carries a rule, or move it off by hand before the final stage,
- compare the capacitance of every rule net before and after the round (``scripts/spef_coupling.py`` on the round's ``before`` and ``after`` SPEF), and
- time hold at the fast corner in ``func`` and ``shift`` on the routed result, not only before routing, since a clock net can gain coupling after its sinks' hold was judged.

Power
-----

The static IR-drop limit of 3% per rail is shared between the block and the chip's grid above it, since their drops add. We hold the block's own drop to half of it (1.5%) and report it in the run records, so that the chip keeps the other half.

The block's drop is measured from the points where the chip's TopMetal2 straps cross its TopMetal1 pins. We assume horizontal straps with one VDD and one VSS strap every 150 um, VSS half a pitch above VDD. A chip grid that is sparser than that must be checked against the block's own drop again. ``scripts/power_sources.tcl`` writes these points into ``signoff/occ.power.toml`` from the final database.
