Late word: the reload fix on copies, and a wider fault at REACH 16
==================================================================

The ``late_word`` miss (``doc/verification.rst``, Known misses) comes from the loaders stepping into the next frame with rows clamped by an empty size entry. The candidate fix sets ``stage_rows`` to ``FIRST_ROWS`` in the loader's reload branch, one line in ``occ_loader.sv``. We ran it on copies of the grade's RTL (``grade_150/rtl.patch`` of commit 8ea9693, applied by ``scripts/grade_rtl.sh``) outside the repository, beside the unfixed grade RTL, at the bench's clk_core of 7.518 ns. Nothing here changes the grade's RTL or its layouts, and no synthesis, layout or formal run was made on the fix.

Runs
----

The cases for REACH 12 and 16 were regenerated with ``model/gen_cases.py`` from a copy of the model with ``OCC_REACH`` changed, as for the REACH runs of ``doc/verification.rst``. The regenerated REACH 8 cases are byte-identical to ``tests/cases``. Sign-off ran from a copy of ``signoff/occ_150.toml`` whose design JSON names the fixed copy, with ``--only bench`` and ``--only mutants -j 4``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Run
     - REACH
     - Fixed copy
     - Grade RTL
   * - twelve runs (``tb/run.sh all``)
     - 8, 12, 16
     - 12 of 12 pass at each
     - 12 of 12 pass at each, logs identical to the fix's
   * - ``late_word``
     - 8, 12
     - pass
     - fail, frame 2 positions 0 to 4 flagged
   * - ``late_word``
     - 16
     - fail, 38 flagged, 218 wrong without a flag
     - the same log
   * - picture, five 1080p frames
     - 8
     - pass, 648,000 results, 4 centre index wraps (126 s)
     - pass (121 s)
   * - sign-off bench
     - 8
     - 16 of 16 items
     - 16 of 16 items
   * - sign-off mutants
     - 8
     - 28 of 30, survivors 11 and 25, control 20 of 20
     - the same, every verdict of the 51 drawn mutants alike
   * - size-change variants, 88 cases
     - 8, 12
     - 88 pass at each
     - 36 pass, 52 fail at each
   * - size-change variants, 84 cases
     - 16
     - 41 pass, 43 fail
     - 19 pass, 65 fail

The twelve-run logs of both RTLs are the same line for line at every REACH, leaving out the simulator's own lines. The fix moves the line numbers of two mutants in ``occ_loader.sv`` by one and changes which run first kills three others, all still killed.

Size changes
------------

The variants hold frame 1's word back to offsets of -32 to +12 cycles from the request for frame 1's last position but one, with requests 16 cycles apart, a pause of 1500 cycles and frame 2's requests 8 cycles apart, as ``late_word`` does. They were made by a generator script outside the repository that calls ``model/gen_cases.py``, with eight sets of frame sizes (blocks, frames 0, 1 and 2):

======================== ===================================
Variant                  Sizes
======================== ===================================
``base``                 16x4, 16x4, 16x4
``wider_next``           16x4, 16x4, 32x6
``widest_next``          16x4, 16x4, 240x4
``taller_next``          16x4, 16x4, 16x20
``narrower_next``        32x6, 32x6, 16x4
``shorter_next``         16x8, 16x8, 16x4
``short_middle``         24x8, 20x4, 36x5
``all_differ``           16x4, 24x5, 40x8
======================== ===================================

At REACH 8 and 12 every failure of the grade RTL flags exactly frame 2 positions 0 to 4, and no result is wrong without a flag. The failing offsets are -8 to +12 for most variants, -12 to +8 for ``narrower_next`` and 0 to +12 for ``shorter_next`` and ``short_middle``. The fix passes all 176 cases, and where the grade RTL passes the logs are identical. Frames under 4 block rows or 16 blocks wide were not played, since the interface takes neither and such a word only sets the configuration error.

REACH 16
--------

At REACH 16 a late word before a 16-block-wide frame 2 (``base``, ``taller_next``, ``shorter_next``, ``narrower_next``, and ``late_word`` itself) fails on both RTLs with the same log. Frame 2 positions 0 to 37 are flagged, and positions 38 to 255 come out as ``000000000000`` with no flag::

    underrun zone must not flag: 512 results, 38 flagged
      request 512 at cycle 10476 (frame 2 position 0, must not flag): expected 1a043e000008, got c00000000009

In a sweep of the offset on ``base`` the failures start at -40 cycles, and -44 to -1400 pass. We have not traced the cause. At REACH 16 ``LEAD`` is 17, so the frame's first position plus ``LEAD`` lies in the second sub-block row of a 16-wide frame, and the loader's placement of that position reads the width of the new frame, whose entry is still empty when the word is late. That placement is the likely cause, and the fix does not touch it. With other widths of frame 2 the fix passes at REACH 16.

This is the first wrong unflagged result found in the grade. It needs REACH 16 and a 16-block-wide frame, and the built grade is REACH 8, where no case gave one. It is listed with ``late_word`` as a known miss and is not repaired. Not run: REACH 14 and 15, ``widest_next`` at REACH 16 with offsets of +4 to +12, which the generator refused because frame 2's first requests would fall into the zone that may flag, and the fix on the release's RTL.
