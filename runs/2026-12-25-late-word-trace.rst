Late word at REACH 16: loader trace and cause
=============================================

At REACH 16 the case ``late_word`` fails on the 150 MHz grade's RTL and on the copy with the reload fix alike. Frame 2 positions 0 to 37 are flagged and positions 38 to 255 come out as ``000000000000`` without a flag (``runs/2026-12-25-late-word-fix.rst``). We traced the three loaders through the word's arrival and frame 2's start to find the cause, and checked with a monitor whether the same cause can act at REACH 8, 12 and 13.

Everything ran on copies outside the repository. The RTL is the fixed grade RTL of commit e435762 (``make grade-fix-rtl``, ``build/occ_150_fix/rtl``) and, for comparison, the unfixed grade RTL (``make grade-rtl``). Each copy had ``OCC_REACH`` set in ``occ_pkg.sv``, and the cases were regenerated from a copy of the model that reads that package, as for the REACH runs of ``doc/verification.rst``. The regenerated REACH 8 cases are byte-identical to ``tests/cases``. The locked testbench and ``tb/run.sh`` were copied unchanged. The bench clock is 7.518 ns.

Instrumentation
---------------

A monitor module was instantiated three times at the end of a scratch copy of ``occ.sv``, one per loader, connected by hierarchical names to the loader's registers and to ``occ_ingest``. It prints trace lines for a window of segment cycles and checks every cycle:

- a step past column 15 from a size entry that has not yet been written for the loader's frame (the frame's width is then unknown, and widths start at 16)
- a staging or next position outside the frame once its size is known
- a next position whose centre index differs from ``centre + LEAD + 1``, with the frame bases counted from the sizes of the words taken

Frames are counted from the first word, so a stale entry left from frame k-4 counts as unwritten. Checks stop at a configuration error, after which every result is ``48'h4``. A summary line per loader is printed at the end of every run, and a log without three such lines counts as a failed check. The monitor and its scripts are in ``/var/cache/occ-fixtrace/trace/src`` and are not committed, because they depend on scratch trees and on the loader's internal names.

The position check was seen to fail on a bad input. A REACH 8 copy whose ``col_end`` compares ``next_col + 2`` with the width fails ``workload``, and the monitor reports ``next 0/1/0 is index 64, centre 53 + 10`` and 48,351 misplaced cycles on each projection loader.

Trace
-----

The excerpt is of ``u_loader_prev`` in ``late_word`` at REACH 16 on the fixed copy (``LEAD`` 17). ``u_loader_next`` shows the same values at the same cycles. Cycles are segment cycles, and the values are those held during the cycle. Next row is the sub-block row (two per block row), and columns are block columns. Frame 1 ends at centre 255, and frame 2 is 16x4 blocks.

====== ====== ====== ================ =========== ========= ======= ======== ================================================
Cycle  Target Centre Stage (block     Next (row,  Width of  col_end Lead     Event
                     row, col, first) col)        frame 2           (row,
                                                                    col)
====== ====== ====== ================ =========== ========= ======= ======== ================================================
8891   253    253    0, 14, 0         0, 15       0         0       1, 17    staged into frame 2 ahead of the raster
8922   254    253    0, 14, 0         0, 15       0         0       1, 17    advance, the step from column 15 reads width 0
8923   254    254    0, 15, 0         0, 16       0         0       1, 17    next placed at column 16 of row 0, not at (1, 0)
8955   255    255    0, 16, 0         0, 17       0         0       1, 17    next at column 17
8969   255    255    0, 16, 0         0, 17       16        0       1, 1     frame 1's word taken, entry 2 written
8986   256    255    0, 16, 0         0, 17       16        0       1, 1     raster in frame 2, advance tests (0, 17) against (1, 1)
8987   256    256    0, 17, 0         0, 18       16        0       1, 1     stage at the lead position but stage_first is 0
10440  256    256    0, 17, 0         0, 18       16        0       1, 1     pause, full, valid 00000, rows 0 0 255 255 255, no reload
10495  257    257    0, 18, 0         0, 19       16        0       1, 1     column 18 of a 16-wide frame, rows 0 0 0 1 2
10518  258    258    0, 19, 0         0, 20       16        0       1, 1     staged with valid 11111
10783  275    275    0, 36, 0         0, 37       16        0       1, 1     frame 2 position 38 requested at cycle 10780
====== ====== ====== ================ =========== ========= ======= ======== ================================================

The monitor lines of the same run::

    MONITOR prev cycle 8922: step from frame 2 col 15 with unwritten size entry 2 (width 0)
    MONITOR prev cycle 8954: step from frame 2 col 16 with unwritten size entry 2 (width 0)
    MONITOR prev cycle 8969: outside its frame: stage 2/0/16 next 2/0/17, widths 16 16
    MONITOR prev LEAD 17: 401 advances, 17 with the size entry after next unwritten (highest next_col 16), 2 steps past column 15, 17 frame-start tests from an unwritten entry, 3605 cycles outside a frame, 0 misplaced, 1 reloads, 0 cycles after a configuration error

``u_loader_cur`` (``LEAD`` 3) stays in frame 2's first three columns before the word, sets ``stage_first`` at cycle 8984 and reloads at the frame start as designed.

Cause
-----

A projection loader stages ``LEAD`` columns ahead of the raster, so while the raster finishes frame 1 it already steps through frame 2. Each step decides the row wrap of the position after next from ``col_end``, which compares ``next_col + 1`` with the size entry of the next frame. The entry of frame 2 is written only when frame 1's word is taken. At REACH 16 the step from frame 2 column 15 comes 47 cycles before that, reads width 0 and keeps the loader on sub-block row 0 at column 16. Once the width is known, ``next_col + 1`` is already past it, so ``col_end`` never holds again and the loader walks along row 0 through columns 17 to 255.

Two effects follow. The frame-start test ``next_row == lead_row && next_col == lead_col`` compares (0, 17) with the correct lead position (1, 1), so ``stage_first`` is never set and the window that waited through the pause is not reloaded. Its columns were staged before rows 0 to 2 were complete and stay invalid, which flags positions 0 to 37. The columns from 18 on are read from row-slot words beyond the row's eight words, which this run never wrote, with every valid bit set. Once the invalid columns have left the part of the window that the sub-blocks read, the results are built from those entries and come out as zero with no flag.

The earlier guess was right about ``col_end`` and wrong about the lead position. ``lead_row`` and ``lead_col`` are indeed formed from the empty entry before the word (1, 17), but no frame-start test can match while the entry is unwritten, and from cycle 8969 they are correct. The test fails because the position it tests is wrong.

The entry need not be zero. From frame 4 on, the entry of frame k+1 still holds the size of frame k-3 until frame k's word is taken. Five-frame variants with the word of frame 3 late confirm this at REACH 16:

================ ================================= ===================================================
Variant          Sizes of frames 0 to 4            REACH 16, fixed copy, offsets -8, 0 and +6
================ ================================= ===================================================
``stale_wide``   32x4, then 16x4 four times        fail, 39 flagged, 217 zero results without a flag
``stale_same``   16x4 five times                   pass, the stale width equals the new one
``stale_narrow`` 16x4 four times, then 32x4        fail, 72 flagged, 392 wrong without a flag, the loader wraps at column 15 of a 32-wide frame
================ ================================= ===================================================

So at REACH 16 the fault is not limited to 16-block-wide frames. It needs a late word and a stale or empty width of the next frame that puts a wrap in the wrong place.

REACH 8, 12 and 13
------------------

Advancing needs the target ahead of the centre, and the target is never ahead of the raster. While frame k's word has not been taken, the raster has not left frame k, so its centre is at most frame k's last position. A raster that leaves the frame without the word sets the configuration error, and every later result is ``48'h4``. At an advance the centre is at least one behind the target, so the position after next, ``LEAD + 1`` ahead of the centre, is at most frame k+1's position ``LEAD - 1``, which is column ``LEAD - 1`` of sub-block row 0. A step from column ``LEAD - 1`` wraps only if the width is ``LEAD``. Legal widths are even and at least 16, so an unwritten entry can change a step only where ``LEAD`` is at least 16, which is REACH 15 and 16. At REACH 8 (``LEAD`` 9) the largest column is 8 and the step needs a width of 9, so the zero or stale width gives the same step as the true one. The frame-start test at REACH 8 to 13 is the ``g_fixed_lead`` constant (0, ``LEAD``) and reads no width. It cannot match before the word either, because the lead position is one past the last column reached. The candidate loader (``LEAD`` 3) reaches column 2 at most. The one size-dependent value left at REACH 8 is the clamped rows from the entry's height, which is the known miss that the reload fix repairs.

The monitor agrees on every run played. The highest ``next_col`` at an advance with an unwritten entry is exactly ``LEAD - 1`` at each REACH, and the step check fires first at REACH 15:

======= ============================================ ============== =========== ============= ======================================
REACH   Runs (fixed copy)                            Advances from  Highest     Steps past    Bench
                                                     an unwritten   next_col    column 15,
                                                     entry, prev    (LEAD - 1)  outside,
                                                                                misplaced
======= ============================================ ============== =========== ============= ======================================
8       twelve runs, ``late_word``, 45 offset and    447            8           0, 0, 0       67 of 67 pass
        9 stale cases
8       the same on the grade RTL, without the       372            8           0, 0, 0       36 pass, 22 fail with exactly 5 flagged
        stale cases                                                                           and none wrong
12      twelve runs, ``late_word``                   26             12          0, 0, 0       13 of 13 pass
13      twelve runs, ``late_word``                   28             13          0, 0, 0       13 of 13 pass
14      twelve runs, ``late_word``                   30             14          0, 0, 0       13 of 13 pass
15      twelve runs, ``late_word``                   32             15          2, 3605, 0    ``late_word`` fails, 36 flagged, 220 wrong
16      twelve runs, ``late_word``, 45 offset and    871            16          74, 105020,   the twelve runs pass, 32 of 55 cases
        9 stale cases                                                           17006         fail
======= ============================================ ============== =========== ============= ======================================

The offset cases are ``base``, ``narrower_next`` and ``all_differ`` of the earlier size variants, with the word held back by -1400, -44, -40, -36, -32, -20, -16, -12, -8, -4, 0, +4, +6, +8 and +12 cycles. At REACH 16 every failing run has a step past column 15 followed by a position outside its frame or misplaced. Steps that do no harm appear in passing runs: ``all_differ``, whose frame 2 is 40 wide, ``stale_same``, ``bad_config``, where the raster error follows, and ``narrower_next`` at +12, which is a configuration error. The last is the only passing run with a wrong position, for 2 cycles per loader before the error. The REACH 16 offsets match the earlier sweep, with -44 passing and -40 failing.

We conclude that the cause cannot act at REACH 8, 12 or 13, and not at 14 either. The built grade at REACH 8 is not affected.

A fix for REACH 14 and up
-------------------------

We did not change ``rtl/``, ``grade_150/rtl.patch`` or the patches in ``eco/``. The fault acts from REACH 15, and a fix can stay inside the ``g_width_lead`` branch, which is built only where ``LEAD + 1`` is 16 or more, so the RTL at REACH 8 to 13 and its netlist are untouched:

- ``occ_ingest`` marks each size entry as written for its frame. The mark is set when a word writes the entry and cleared for entry k+2 when the word of frame k is taken, because frame k-2 has then released its bank.
- While the entry of ``next_frame`` is not marked, the loader holds ``col_end`` low. It then steps along sub-block row 0, and ``next_col`` counts the offset into the frame.
- When the mark is set, a place step like the one after reset moves the staging and next positions whose column is at or past the width to sub-block row 1, at column minus width. Both positions stay in block row 0, so their clamped rows do not change, and at most one wrap is needed because ``LEAD + 1`` is below twice the narrowest width.

With the positions corrected before the raster reaches the lead position, the frame-start test and the reload work as at REACH 8. A simpler alternative is an elaboration check that keeps ``OCC_REACH`` at 14 or below, which the documented limit of 8 to 13 already implies. A fix must be checked with ``late_word``, the offset sweep and the stale variants at REACH 15 and 16, the twelve runs at 14 to 16 and an equivalence check at REACH 8.

Commands
--------

In ``/var/cache/occ-fixtrace/trace``, with ``BENCH_JOBS=2`` and one simulation at a time:

- ``make grade-fix-rtl`` and ``make grade-rtl`` in the work tree
- ``treeN/``: ``design.json``, ``tb/``, ``model/`` and an ``occ_pkg.sv`` with ``OCC_REACH`` N, for N of 8 and 12 to 16, then ``python3 model/gen_cases.py --cases tests/cases`` in each
- ``src/make_rtl.sh /work/fixtrace/build/occ_150_fix/rtl 16 rtl/fix16``, then ``RTL_FILES="$(cat rtl/fix16/files.txt)" tree16/tb/run.sh late_word +trace_from=8850 +trace_to=9100``, and again with ``+trace_from=10440 +trace_to=10800 +trace_loader=prev``
- ``src/late_word_sizes.py --reach N --cases offsetsN --variants base,narrower_next,all_differ --offsets=...``, a copy of the earlier evaluation's generator with its paths changed, and ``src/late_word_stale.py --reach N --cases offsetsN``, for N of 8 and 16
- ``src/play.sh fix|grade N all late_word offsets``, ``src/summary.py`` and ``src/per_run.py`` on the run folders

Not run
-------

- The other size variants and offsets at REACH 8 and 12, which the committed offset sweep will cover, and any offset case at 12 to 15
- The unfixed grade RTL at REACH 12 to 15, and the release RTL at any REACH
- The picture, mutants, formal proofs, synthesis and timing, for the trace and for the fix option, which was not built
- A monitor check of the clamped rows against the frame height, which the bench covers through the flags
