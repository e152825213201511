Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second review of the plan against the requirements found four more cases (R1 to R4). Each fault below was fixed in the specification before the RTL was written, and no requirement was eased. The last column names the test or run that covers the fault. Its state is kept in ``verification.rst`` and the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Frames at alpha 51 and 102 back to back: the last sub-block of one frame and the first of the next are in the pipeline together, and for vx = +200, qx = 1 the previous-field column differs by one between the two phases, so one of them gathers wrong columns whichever edge switches the configuration. A third word could also overwrite the shadow copy, and a late DMA let a frame run on the previous phase.
     - high
     - Two configuration banks selected by the frame number taken at Q and carried with the sub-block; slots carry a frame tag; a third word waits with ``ingest_ready`` low; a request whose frame has no configuration is flagged underrun.
     - runs frames_eager and frames_late
   * - DR2
     - Results come at a fixed latency even when flagged, so the mean spacing of results equals the request spacing whatever the block does, and a loader one cycle too slow still printed 8.00.
     - high
     - ``subblock_cycles`` divides the span of results by the number of unflagged results that match the model, less one, and the workload fails on any error flag.
     - run workload; a mutant that delays a loader column
   * - DR3
     - A request at the first or second edge after the core reset is released is ignored, and no result carries a position, so every later result is one sub-block off and marked reliable. A fabric beat at the first edge comes out as zero.
     - high
     - Transfers are taken from the third rising edge after release, the raster restarts at the first request taken after the first configuration word, and the integration notes make the interpolator and DMA restart their frames with the reset.
     - runs reset_core and reset_fab
   * - DR4
     - A row of the next field lands 400 cycles late. If the window keeps advancing it holds the slot's old row for about 23 columns and about 46 sub-blocks are tested against stale vectors and marked reliable; if it waits it lags the raster for good.
     - high
     - One valid bit per row in every staging and window column, set only for a complete row of the right frame; any invalid entry read flags underrun; the windows always advance with the raster.
     - runs late_row and early
   * - DR5
     - Each window row gate drives about 450 flip-flops two or three buffer levels below it, so its clock pin is 0.75 to 0.9 ns ahead of them and skew over a set that includes gate pins can never meet 0.6 ns.
     - medium
     - Insertion delay and skew are measured over flip-flop and SRAM clock pins. Gate pins are left to sign-off's gating checks. The tree stage adds buffers ahead of each gate's clock pin so that its flops' mean arrival matches the ungated flops'.
     - ``scripts/check_clocks.tcl`` on the tree and final databases, which prints each gate's arrival beside its flops (``runs/2026-12-22-clock-and-route-trials.rst``)
   * - DR6
     - The request is launched at edge R-1, sampled at R, and ``res_valid`` loaded at R+15 and captured at R+16. The plan called this 15 cycles with three in reserve.
     - medium
     - Latency is counted from the cycle in which ``req_strobe`` is high to the cycle in which ``res_valid`` is high (16), with a waveform in ``interface.rst``.
     - workload figure ``latency_cycles`` and a per-result assertion in every run
   * - DR7
     - At REACH 8 and the old area bound, the core is about 1,993 um wide and the east gap about 204 um before halos, less than the 196 um band of 136 fabric pins at 1.44 um plus clock and scan pins.
     - medium
     - The gap is stated (core width less 1,800 um) with a fallback to 0.96 um pitch on alternate Metal2 and Metal4 tracks (131 um band).
     - floorplan check in CI
   * - DR8
     - At 650,000 um2 of cells, after 7,000 scan flip-flops and 15% growth, the other 18,000 cells would average 6.7 um2, below a two-input NAND.
     - low
     - The estimate is 750,000 to 850,000 um2, a core of 3.0 to 3.2 mm2.
     - trial synthesis area in ``runs/``
   * - R1
     - The next frame's first rows arrive in the 71,500-cycle gap between frames, after the windows have already read those columns as invalid while advancing with the old frame's last sub-blocks. Nothing reloads them before requests resume, so about 26 sub-blocks of every frame are flagged although their rows were in place long before.
     - medium
     - A window waiting at a frame start reloads once when rows 0 to 2 of the frame are complete; the same reload is the preload after a reset, and takes at most ``8*(REACH+2)`` cycles.
     - run random_1 (rows that arrive in a gap between frames)
   * - R2
     - Frame 1 shrinks from 1920x1080 to 1280x720 and its configuration word comes after 400 of its requests. Counting with the old width puts the raster at row 0, column 400, while the interpolator is at row 1, column 80, and every later frame is misplaced without a flag.
     - high
     - Each configuration word also carries the next frame's size, which sizes the raster when a word is late; a word whose own size disagrees sets the configuration error. After a reset the raster starts at the first request after the first configuration word.
     - run random_2
   * - R3
     - Requests at cycles 0, 8, 9, 10 and 18: the windows must advance twice between the last read of the request at 8 and the first of the request at 18, but the staging register holds one column and the loader brings one every 16 cycles, so the request at 18 reads windows one column behind, with valid bits set.
     - high
     - Each window carries a centre index, which is compared with the sub-block's at its first read and flags underrun on a mismatch. Windows behind their target advance as soon as a column is staged, and far behind they fill invalid columns in one cycle each.
     - run early
   * - R4
     - Only its position in the stream marks a configuration word. After a word with an illegal width of 250, a parser that expects another word reads vectors as configuration, and one that counts with the old size misses the next word; in both, later frames can take vectors as configuration with no flag.
     - medium
     - After a bad word ingest takes and discards every beat and every result carries the configuration error until a core reset, as the integration notes state.
     - run bad_config

Speed grade at 150 MHz
----------------------

The section of the plan on the 150 MHz grade had the same review before its RTL was changed. Its findings and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - ``req_strobe`` to ``u_seq/col[1]`` reads +0.058 ns at 7.518 ns with the ECO revision's 4.1 ns, so -0.794 ns at 6.666 ns. The sequencer already prepares both next states, so the planned fix was in place and nothing closed the gap. The strobe drives a pin buffer, repeaters and a tree to about 80 flop inputs.
     - high
     - A port register (``u_seq/request``) is the strobe's only load. Stage Q works on it one edge later, with the ingest state registered beside it, pair 0 is issued straight from it, and the result pipe is one stage shorter, so the latency stays 16.
     - the locked bench (latency asserted on every result), the full picture on the grade's RTL and netlists, and ``occ_150_eco`` sign-off at 4.1 ns with fast-corner hold at a 0.0 ns minimum input delay (``runs/2026-12-24-grade-150-build.rst``)
   * - SG2
     - The A2 to G1 column select limits at 7.28 ns, -0.614 ns at 6.666 ns. Hold delay cells were reported on its tail, which a faster clock would not shrink.
     - high
     - The census found no delay cell on the path. Its time goes into the column decode and two repair buffers at 0.34 and 0.38 pF, which drive all five rows of a gather port. The slot is now registered one-hot at A2, so G1 starts at the select gates. The window clock was left as it was, because the hold into the window has only +0.039 ns at the fast corner.
     - ``runs/2026-12-24-census-150.rst`` (decomposition before), ``runs/2026-12-24-grade-150-rtl.rst`` and ``runs/2026-12-24-grade-150-build.rst`` (placement, global route and final)
   * - SG3
     - Every endpoint under +0.852 ns at 7.518 ns fails at 6.666 ns, but only two register pairs had been taken apart. Clock-gate enables, ``proj_target`` to ``u_ingest/busy``, the SRAM reads and G2 had no fix.
     - high
     - A census of every clk_core endpoint under +1.05 ns, gating, recovery and macro pins included, with a named fix for each of its 46 register pairs.
     - ``runs/2026-12-24-census-150.rst``, with the figures after in ``runs/2026-12-24-grade-150-build.rst``
   * - SG4
     - A layout closed at 6.666 ns reads about +0.85 ns at 7.518 ns, outside the record check's 2% of ``runs/signoff.csv``. Re-signing ``occ`` would overwrite release 1.0.1's figures with a netlist that the top has not frozen against.
     - high
     - ``occ`` and ``occ_eco`` stay release 1.0.1. The grade has its own configurations (``occ_150``, ``occ_150_eco``), build folders and record rows, and its RTL changes are a patch applied to a copy.
     - sign-off of ``occ`` and ``occ_eco`` with ``runs/signoff.csv`` unchanged (``runs/2026-12-24-grade-150-build.rst``)
   * - SG5
     - Sign-off binds the first matching port entry, the locked 3.4 and 3.0 ns, so a revision SDC that slipped back to 3.4 ns would pass its sdc check.
     - medium
     - ``eco/port_budgets.tcl`` reads each revision SDC through OpenSTA and fails below 4.1 ns in and 3.9 ns out.
     - ``make eco-port-budgets`` in CI and sign-off, seen failing on ``tests/cases/port_budgets/func.sdc`` (3.4 and 3.0 ns)

Spare cells and the metal-only procedure
----------------------------------------

The plan's section on spare cells and a metal-only ECO had the same review before the spare round was written. Its findings and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - Spares were planned for the ECO revisions alone, but the top takes the base revision until the revised floorplan is approved. If approval never comes, ``occ_fix`` or ``occ_150_fix`` goes to masks without spares.
     - high
     - All four fixed layouts get spares (``occ_spare``, ``occ_eco_spare``, ``occ_150_spare``, ``occ_150_eco_spare``). The floorplan, scan and four-state checks accept a free spare by its name and its ties, and treat a used spare like any other cell.
     - sign-off and the own checks of all four spare layouts, and the checks seen failing on a functional flop taken off its chain (``tests/cases/spare_checks``), in ``runs/2026-12-25-spare-round.rst``
   * - SP2
     - The tree splits every clock net to at most 8 loads, so a spare flop hung on the nearest leaf makes a ninth sink. A clone of an ungated register on a gated branch, or of a datapath flop given the domain's reset, fails equivalence. The nearest chain by the fabric band is chain 8 on clk_fab, and a ``dont_touch`` spare cannot be rewired.
     - high
     - A used flop takes the clock net of the register it copies, on a leaf with fewer than 8 sinks, copies that register's reset connection and joins a chain of its own clock. The procedure clears ``dont_touch`` first, and the scan checks read chain lengths from the layout.
     - the dry run's cloned register through sign-off (equivalence, electrical, clocks) and the scan shift simulation, ``runs/2026-12-25-metal-dry-run.rst``
   * - SP3
     - ``occ_150_eco_fix`` holds at +0.031 ns at the fast corner. Splitting a load can speed up a one-gate hold path that shares it, and a spare flop put into a chain meets up to 0.345 ns of fast-corner skew in shift. A cluster's buffers give only tens of picoseconds.
     - medium
     - Two ``dlygate4sd3`` cells in every cluster, and hold timed at the fast corner in ``func`` and ``shift`` before routing.
     - the dry run's delay cell on a hold path, and hold in both modes in its sign-off
   * - SP4
     - In the late word round about two start nets had Metal1 or Metal2 wire over each new cell, so a cluster has tens of nets over it, and clusters would drift far from their tiles to avoid them.
     - medium
     - Spares go on sites near the tile centre scored by distance plus a cost for each wire over them, never under a clock net or a net of a path within 0.2 ns of setup or 0.08 ns of hold. Every net over a spare is routed again with the held route, reported and timed again.
     - the census's largest distances, the round's count of nets routed again and the kept-wire check over the rest, ``runs/2026-12-25-spare-round.rst``
   * - SP5
     - ``occ_150_eco_fix`` closes setup at +0.038 ns, and a spare up to 200 um away adds up to 400 um of wire, about 0.2 ns at the slow corner.
     - medium
     - The dry run changes only paths with at least 0.3 ns of setup and 0.1 ns of hold margin and exercises each kind of edit. An attempt on the worst paths is reported apart.
     - the dry run's SIGNOFF PASS with ``base_layers`` kept, ``runs/2026-12-25-metal-dry-run.rst``
   * - SP6
     - The held route gives kept clock wires to the router as shapes without their non-default rule, so nets routed again can take the track next to a trunk at the default spacing. In the 133 MHz spare layouts ``clk_core_regs`` gained 82 fF of coupling and the worst hold fell from +0.037 to +0.015 ns.
     - medium
     - Open. Proposed: the held route keeps the rule's clearance around held rule nets, and the round fails when a rule net gains a neighbour nearer than its rule. A metal-only fix meanwhile checks rule nets' capacitance before and after its round and times hold on the routed result (``doc/integration.rst``, Clock wires).
     - the trace in ``runs/2026-12-25-clean-run-1.3.rst`` with ``scripts/spef_coupling.py`` (cases in CI); no fix is run yet
