Proofs of mutant 25 on the fixed grade, and CI at 1676994
=========================================================

Mutant 25 holds ``row_below[1]`` at 0. On the fixed grade's RTL (``build/occ_150_fix/rtl``) ``make grade-fix-prove`` runs ``eco/prove/run.sh``. It repeats steps 1 and 2 of the argument (``stage.sby``, ``window.sby``) on the fixed RTL and proves the third step, the candidate read at block row 0, in four proofs by k-induction with smtbmc and yices: ``lag``, ``issue`` (tasks ``sync`` and ``prove``), ``outside`` and ``read``. Scopes, properties and what stays unproved are in ``doc/verification.rst`` (Mutant 25 of the fixed grade). Each property, checked alone by BMC, must fail on a copy of the RTL with one fault, and any other result fails the run.

CI ran the target for the first time at commit 1676994, as the last step of the grade's lane, in a clean worktree with an empty HOME and beside the layout stages of the clean run of 8275a63. The step's log::

    PROVE stage_prove: PASS as expected (2 s)
    PROVE window_prove: PASS as expected (9 s)
    PROVE lag_prove: PASS as expected (5 s)
    PROVE lag_cover: PASS as expected (14 s)
      reached cover statement prove_lag.cover_lag at lag.sv:127.7-127.40 step 31
    PROVE issue_sync: PASS as expected (123 s)
    PROVE issue_prove: PASS as expected (23 s)
    PROVE issue_cover: PASS as expected (18 s)
      reached cover statement prove_issue.cover_issue at issue.sv:492.7-492.44 step 27
    PROVE outside_prove: PASS as expected (7 s)
    PROVE outside_cover: PASS as expected (5 s)
      reached cover statement prove_outside.cover_outside at outside.sv:196.7-196.77 step 29
    PROVE read_prove: PASS as expected (2 s)
    PROVE read_cover: PASS as expected (2 s)
      reached cover statement prove_read.cover_invalid at read.sv:184.7-184.77 step 7
    PROVE lag_bad_skip: FAIL as expected (14 s)
      failed assertion prove_lag.lag_centre at lag.sv:93.7-93.42 step 31
    PROVE issue_sync_bad_step: FAIL as expected (3 s)
      failed assertion prove_issue.sync_next at issue.sv:242.7-243.120 step 11
    PROVE issue_bad_rows: FAIL as expected (100 s)
      failed assertion prove_issue.\g_column[4].issue_rows_1_2 at issue.sv:280.9-280.50 step 27
    PROVE outside_bad_lookup: FAIL as expected (2 s)
      failed assertion prove_outside.\g_column[4].window_row_2_outside at outside.sv:135.9-135.67 step 25
    PROVE read_bad_column: FAIL as expected (2 s)
      failed assertion prove_read.read_partner at read.sv:157.9-158.91 step 1
    PROVE: all passed

The step passed in 333 s. ``issue_sync`` (123 s) and the bad-input check ``issue_bad_rows`` (100 s) took most of it. An earlier run of the target at commit 12fd6e2, at a load average of 13 to 20, took 6 min 0 s.

CI's summary for the commit::

    PASS grade_150_fix_prove (333 s)
    PASS flow (930 s)
    failed steps: none
    19 passed, 0 failed
    rc 0 in 1301 s

The whole run took 1,301 s, over the 20 minutes that CI aims at. The flow step took 930 s against 516 s on efc2ca7, because the clean run's detailed routing shared the machine. The commits after 1676994 change records and documents only, and CI was not run on them here.

Not proved
----------

- That a pair with underrun at stage I gives the flagged word, and that equal pairs give equal results. This was read from ``occ_addrgen``, ``occ_gather``, ``occ_tester`` and ``occ_decide``.
- That the proofs' assumptions of each other match the proved properties. They were written by hand.
- The issue order in ``read.sv``, which is written after ``occ_seq`` rather than taken from it.

So mutant 25 is proved equivalent only up to stage I. Sign-off's mutant run still counts it as a survivor.
