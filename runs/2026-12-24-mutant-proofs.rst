Formal proofs of the grade's mutants 11 and 25, and the late_word miss
======================================================================

The 150 MHz grade's mutant run leaves mutants 11 and 25 as survivors. Its prover, ABC with a 20 s limit, did not decide either one. We wrote ``grade_150/prove/run.sh`` (``make grade-prove``), which proves properties of the grade's RTL, ``build/occ_150/rtl``, which is the frozen RTL with ``grade_150/rtl.patch`` applied at commit b28d5e0. CI runs it in the grade's lane. It uses sby, yosys 0.69 with its built-in ``read_slang``, and smtbmc with yices 2.7.0. Each proof is by k-induction, and the strengthening invariants are asserted and proved together with the property. A cover task for each proof shows that the property's condition is reached. The script fails on any result other than the expected one, so an undecided or timed-out proof also fails the run.

Mutant 11 holds ``row_above[0]`` of the row bounds at 0. ``bounds.sby`` proves on ``occ_seq`` and ``occ_ingest``, connected as in ``occ``, that this bit is 0 whenever ``iss_valid`` is high. It also proves that the bit is 0 at every cycle while no configuration error is set. The ingest's inputs from the loaders are free at every edge. These are ``slot_release`` and ``read_enable_next``, with ``read_enable`` taken as its register as in ``occ_loader``. Free inputs cover every sequence that the loaders can drive. The pins of ``occ`` are also free, and the core reset is low in the first cycle and free after it. The ingest's own assertion on its holding register is not part of the proof. The 24 invariants state that:

- the words taken belong to frames R-1, R and R+1 of the raster's frame R
- the banks hold those frames
- their heights are legal
- the raster's row is below its frame's height
- the row end flag is current
- a frame's last result in the result pipe belongs to frame R-1

The mutant changes only the D input of the bit, so every issued candidate read is the same as in the RTL. A cycle without ``iss_valid`` reaches stage I with ``pair_valid`` low, and ``occ_decide`` takes a pair only on ``test_valid``. That last step was read from the RTL, not proved.

Mutant 25 holds ``row_below[1]`` at 0. Two of the three steps of its argument are proved:

- ``stage.sby`` runs on ``occ_loader`` with the parameters of ``u_loader_cur``. Whenever the loader advances a column whose rows 1 and 2 are one picture row, the two rows have the same valid bit and, where valid, the same vector.
- ``window.sby`` adds ``occ_candwin``. Every column that entered the candidate window that way keeps row slots 1 and 2 alike while it is in the window.

The loader's inputs from the sequencer, the row slot tables, the frame sizes and the issue inputs are free. Each SRAM output is free, except that a macro read at two consecutive edges at one address returns one word. ``occ_fbuf`` writes nothing at a read edge. The kit's clock gate is modelled by its function (``icg_model.sv``), with ``scan_en`` low, and the window proof runs multiclock.

.. list-table::
   :header-rows: 1

   * - Task
     - Scope
     - Depth
     - Result
     - Time
   * - ``bounds_prove``
     - ``occ_seq``, ``occ_ingest``
     - 4
     - PASS
     - 1 s
   * - ``stage_prove``
     - ``occ_loader``
     - 12
     - PASS
     - 1 s
   * - ``window_prove``
     - ``occ_loader``, ``occ_candwin``
     - 26 steps
     - PASS
     - 8 s

The whole script has six proof and cover tasks and three bad-input checks. It took 27 s at a load average of 6 to 12 from other runs. ``abc pdr`` was also tried on the mutant 11 property. It did not decide the property alone in 20 min, nor with the invariants in 10 min, so it is not used. The three proofs also pass with z3 4.13.3 in place of yices, in 4 s, 13 s and 153 s. That was run once, outside ``run.sh``.

Each property, checked alone by BMC, fails on a copy of the RTL with one fault. ``run.sh`` builds these copies in its build folder and requires each check to fail:

- An ingest that sets no error on a bad configuration word takes a first word for a frame 1 block wide and 0 blocks high. The raster then reaches block row 2.
- A loader whose lookup descriptor is not held while its column is read gets rows 1 and 2 from two different lookups.

::

    PROVE bounds_bad_word: FAIL as expected (1 s)
      failed assertion prove_bounds.bounds_row_above_0 at bounds.sv:92.7-92.61 step 11
    PROVE stage_bad_desc: FAIL as expected (1 s)
      failed assertion prove_stage.stage_rows_1_2 at stage.sv:88.7-88.118 step 10
    PROVE window_bad_desc: FAIL as expected (7 s)
      failed assertion prove_window.\g_column[4].window_rows_1_2 at window.sv:123.9-124.118 step 21

A copy of the clock gate model without the gate also failed the window property, at step 29. That copy was run once and is not part of ``run.sh``.

Late configuration word
-----------------------

The third step of mutant 25 is not proved, and it does not hold in every case. It would show that an issue at block row 0 reads only columns that were staged with rows 1 and 2 alike. The loader clamps a column's rows with the height of the size entry that it reads when it steps there, and the loaders run ahead of the raster into the next frame. Size entries 2 and 3 are 0 from the reset until words 1 and 2 are taken. If frame 1's word is taken while the raster is on frame 1's last centre, the first columns of frame 2 get rows 0, 0, 255, 255 and 255, and the reload at the frame start fills column 0 with the rows of column ``LEAD``.

We turned this into a case, ``late_word`` in ``model/gen_cases.py``. It has three 16x4 frames from ``short_frames``, requests 16 cycles apart over frames 0 and 1 from cycle 800, frame 1's word offered 6 cycles after the request of frame 1 position 254, a pause of 1500 cycles, and frame 2's requests 8 cycles apart. The generator places frame 2's first 40 requests in the must-not-flag zone. Every other run keeps a late word 200 cycles before its frame's end, and ``late_word`` sets that margin to 0. Both the grade's RTL and the release's RTL flag frame 2 positions 0 to 4 (``make late-word``, ``make grade-late-word``)::

    +test=late_word                          BENCH FAIL    0.13 s  build/occ/late_word/logs/test.late_word.log
    underrun zone must flag: 256 results, 256 flagged
    underrun zone must not flag: 512 results, 5 flagged
      request 512 at cycle 10476 (frame 2 position 0, must not flag): expected 1a043e000008, got c00000000009
      request 516 at cycle 10508 (frame 2 position 4, must not flag): expected 0f0000010f80, got c00000000001

These variants were played outside the repository with ``tb/run.sh late_word +cases=...``:

.. list-table::
   :header-rows: 1

   * - Variant
     - RTL
     - Result
   * - the word offered 100 cycles before the request of position 254
     - grade
     - ``BENCH PASS``
   * - late word of frame 2 (entry 3 still 0)
     - release
     - ``BENCH FAIL``, 5 flagged
   * - late word of frame 3 or 4 (entries 0 and 1 hold the same size)
     - release
     - ``BENCH PASS``
   * - late word of frame 4 with frame 5 at 5 or 6 block rows (entry 1 holds 4)
     - grade
     - ``BENCH PASS``
   * - reload that also sets ``stage_rows`` to ``FIRST_ROWS``
     - grade copy
     - ``BENCH PASS``
   * - mutant 25
     - grade copy
     - the same log as the grade's RTL

A sweep of the offer time of frame 1's word on the release's RTL, from 600 cycles before the request of position 254 in steps of 20 and from 20 cycles before to 12 after in steps of 1, with requests 8 and 16 cycles apart, failed only within about one request interval of that request (offsets -3 to +4 at 8 cycles, -11 to +12 at 16). Each failure flagged the same five results, and no result anywhere in the sweep was wrong without a flag. Offsets of +8 and more at 8 cycles put the word past the frame's end, where the generator expects the configuration error, and were not played.

The mutant gives the same log because every sub-block that reads such a column also reads its slot 2 at row offset 0 or 2, which is invalid in both. Mutant 25 therefore stays argued equivalent, not proved.

The fault is listed, not repaired. Release 1.0.1's RTL is frozen, and a change to the grade's RTL would need a new build and sign-off of both grade revisions. The reload fix above, on a copy of the grade's RTL, passes ``late_word``, the twelve runs at ``REACH`` 8, and the sweep at requests 8, 12 and 16 cycles apart from 40 cycles before to 12 after. It has not been run on the mutants, the picture, other ``REACH`` values or a timing trial. The loaders' placement of the first lead column also reads the empty width entry, so the fix may not be complete for a size change. CI's ``late_word`` step passes while exactly frame 2 positions 0 to 4 are flagged on both RTLs, and it failed with ``UNLISTED PASS`` on both targets when the fixed copy was given as ``RTL_FILES``.

Not run
-------

- A proof of the step of mutant 11 from ``iss_valid`` low to no result.
- A bound in cycles for the late word in general. Only the variants and the sweep above were played, and a size change from a frame of 1 or 2 block rows was not.
