CI's reading of the flow step's failures
========================================

The flow step of ``scripts/ci.sh`` runs ``make -k ci-flow`` and, when make fails, decided from the log whether every failure was a miss listed in ``signoff/pending``. The old reading counted a failure only for a line ``^FAIL [a-z_ ]+:`` whose name was not listed, or for a make error line naming one of ``synth``, ``floorplan``, ``global_place``, ``place``, ``check-flow``, ``check-cases`` or ``early``. ``check-floorplan`` was not in that list, and the floorplan check's verdicts ``keep-outs`` and ``south-east region`` hold a hyphen, so a failure of either, or a crash of the check before its verdicts, passed the step.

``scripts/listed_misses.py`` now splits the log at make's error lines and judges each failed target alone: it passes only when the target printed FAIL lines and ``signoff/pending`` lists the name before the colon of each. A target that fails with no FAIL line, a FAIL line with no name, any other make error and a non-zero exit with no error line fail the step. Make runs with ``-j1`` there, so that the recipes' output is not interleaved.

Cases
-----

Eight logs under ``tests/cases/listed_misses_*`` (step ``listed_misses_cases``), each with make's exit status and a ``signoff/pending``, were read by the new reader and, for comparison, by the old function taken from commit 6a73a23 with ``make`` replaced by a stub that prints the log and returns the status. The logs were written from the scripts' print formats, not taken from a failing flow run. Both readings ran on 2026-12-26 at commit 1fec89f::

    PASS listed_misses_hyphen: FAIL listed misses: 2 unlisted, 0 listed
    PASS listed_misses_tcl_error: FAIL listed misses: 1 unlisted, 0 listed
    PASS listed_misses_utilization: FAIL listed misses: 1 unlisted, 0 listed
    PASS listed_misses_good: PASS listed misses: make exited 0

================== ========================================= ============== ==============
Case               Log                                       New reading    Old reading
================== ========================================= ============== ==============
hyphen             FAIL keep-outs, FAIL south-east region    fails          passes
tcl_error          a Tcl error, no FAIL line                 fails          passes
utilization        FAIL utilization                          fails          fails
crash              listed FAILs, then a segmentation fault   fails          passes
no_error_line      exit 2 with no make error line            fails          passes
unnamed            a FAIL line without a name                fails          fails
listed             the hyphen log with both names listed     passes         passes
good               a clean log                               passes         passes
================== ========================================= ============== ==============

``.ci/run`` passed with the new reading on commits fcde9c6 and 1fec89f (28 steps each, ``2026-12-26-reload-fix.rst``), where the flow step's checks pass.

Not covered
-----------

- ``scripts/check_cases.sh`` repeats the floorplan and flow checks on the placed database and prints ``FAIL check_floorplan on ...`` without a colon, so a miss listed in ``signoff/pending`` would still fail the step. Nothing is listed now.
- A target that passes while printing FAIL lines just before a failing target without any would lend those lines to it. The checks print no FAIL line when they pass.
