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

Checks that stop after a listed FAIL line
-----------------------------------------

The reader above still passed a failed target as soon as one FAIL line stood before make's error line in its part of the log and every FAIL line there was listed. A check that printed one listed verdict and then died passed the step. We wrote the log of such a run from ``listed_misses_listed`` (its lines up to the floorplan check's command), with this end::

    FAIL keep-outs: 2 problems
      u_decide/_4127_ lies in the halo of u_fbuf_cur_0
      u_decide/_4128_ lies in the halo of u_fbuf_cur_0
    Error: check_floorplan.tcl, 260 can't read "pin_map": no such variable
    make: *** [Makefile:146: check-floorplan] Error 1

With ``floorplan_keep-outs`` listed, the reader of 1fe0f2b printed ``LISTED MISS keep-outs`` and ``PASS listed misses: 1 listed, make exited 2`` and exited 0.

The fix is in commit 5cbc061. A failed target whose FAIL lines are all listed must also show that its check ran to its end. Its part of the log must hold the check's own summary line (``check_flow``, ``check_floorplan`` or ``check_cases`` with ``N passed, M failed``), the failed count must equal the number of FAIL lines, and no ``Error:`` or ``[ERROR ...]`` line may appear. ``early`` prints a ``SIGNOFF`` line instead, so a failure of it always fails the step.

Three bad logs were added. ``flow_count`` and ``cases_no_summary`` take their first lines from the passing log of a real ``make -k ci-flow`` (OpenROAD banners and ``make[1]:`` lines included) and were then edited by hand.

==================== ====================================================== ========== ==========
Case                 Log                                                    1fe0f2b    5cbc061
==================== ====================================================== ========== ==========
error_after_fail     listed FAIL keep-outs, then a Tcl ``Error:`` line      passes     fails
flow_count           listed FAIL supply pins, ``check_flow: 5 passed,       passes     fails
                     2 failed`` (one verdict line lost)
cases_no_summary     listed ``check_cases`` FAIL line, then the script      passes     fails
                     stops without its summary line
==================== ====================================================== ========== ==========

The eight earlier cases give the same verdicts and lines with both readers. ``listed_misses_listed`` already held ``check_floorplan: 7 passed, 2 failed``, so its log did not change.

``bash tests/cases/listed_misses.sh`` with the reader of 1fe0f2b and the new cases in the worktree (exit 1)::

    FAIL listed_misses_cases_no_summary: no line matches '^UNLISTED FAILURE check-cases failed without its summary line \(check_cases: N passed, M failed\)$'
    LISTED MISS tests/cases/floorplan/cell_in_halo.tcl (floorplan_tests/cases/floorplan/cell_in_halo.tcl in tests/cases/listed_misses_cases_no_summary/pending)
    PASS listed misses: 1 listed, make exited 2
    FAIL listed_misses_error_after_fail: no line matches '^UNLISTED FAILURE check-floorplan stopped on a tool error at line 21: Error: check_floorplan\.tcl, 260'
    LISTED MISS keep-outs (floorplan_keep-outs in tests/cases/listed_misses_error_after_fail/pending)
    PASS listed misses: 1 listed, make exited 2
    FAIL listed_misses_flow_count: no line matches '^UNLISTED FAILURE check-flow counts 2 failed at line 23 against 1 FAIL lines$'
    LISTED MISS supply pins (floorplan_supply_pins in tests/cases/listed_misses_flow_count/pending)
    PASS listed misses: 1 listed, make exited 2

The same command at 5cbc061 (exit 0)::

    PASS listed_misses_cases_no_summary: FAIL listed misses: 1 unlisted, 1 listed
    PASS listed_misses_error_after_fail: FAIL listed misses: 1 unlisted, 1 listed
    PASS listed_misses_flow_count: FAIL listed misses: 1 unlisted, 1 listed

The other eight lines of both runs were the same, from ``PASS listed_misses_crash: FAIL listed misses: 1 unlisted, 2 listed`` to ``PASS listed_misses_utilization: FAIL listed misses: 1 unlisted, 0 listed``. ``python3 -m py_compile scripts/listed_misses.py`` passed. Neither ``.ci/run`` nor the flow step was run, and no log from a failing flow run was read.

Notes:

- The names of ``check_cases`` FAIL lines are case paths. The key ``floorplan_tests/cases/floorplan/cell_in_halo.tcl`` was written for the case alone. The case's ``unbound variable`` line was also written by hand, since the script sets every variable that it reads.
- No case holds an ``[ERROR ...]`` line. It was checked by hand on a copy of the listed log outside the repository. A check that hits such an error also stops before its summary line.
- A passing target that printed FAIL lines before a failing check now makes the counts disagree. The earlier note on lent lines now holds only when the failing check printed none of its own FAIL lines and its summary counts exactly as many as were lent.
- FAIL lines after the last error line of make are still judged one by one, because no failed target owns them.
