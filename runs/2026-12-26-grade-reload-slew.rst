Grade reload layouts: data bit 26 behind its buf_8, and a tie net extracted in pieces
=====================================================================================

The grade's reload layouts of 5fe63e3 failed sign-off on ``electrical`` alone (``runs/2026-12-26-reload-layouts.rst``, Grade): the slew at ``u_fbuf_cur_0/u_sram/A_DIN[26]`` was 0.5962 ns (0.5961 ns in the ECO revision) against the SRAM's 0.5952 ns. In the spare layouts the ``sg13g2_buf_4`` ``gain9778`` drives ``net9768``, which reaches the SRAMs of ``u_fbuf_cur_0`` and ``u_fbuf_cur_1``, the ``sg13g2_buf_8`` ``load_slew12529`` beside the driver and a 500 um branch north to the buffer ``wire12528`` in front of ``u_fbuf_prev_0`` and ``u_fbuf_prev_1``. That pin had 0.6 ps to spare before any metal change.

The branch
----------

The branch now hangs on the output of ``load_slew12529`` (``net12519``), which drives the SRAMs of ``u_fbuf_cur_2`` and ``u_fbuf_next_0`` and the buffer ``max_length13730``. The cells stay as they are, so the change is still metal-only. The change files gain a statement for it, ``rewire NET -> NET: INSTANCE/PIN``, which moves loads onto a net of the database that no gate of the change drives (``eco/change.py``). ``eco/metal.tcl`` connects rewired loads after the gates, and stops when the new driver lies in the load's own combinational fan-out. ``eco/reload_change.py`` writes the one rewire into ``eco/reload_150.change``, and ``eco/reload.change`` is unchanged byte for byte. The cases: ``metal_change_rewire_new_net`` (a rewire onto a new net of the change) is refused, ``metal_change_rewire_good`` is read, and ``metal_round_rewire_loop`` (``wire12528/A`` onto its own output) stops the round on the dry run's start database with ``rewiring wire12528/A onto net12518 closes a loop through wire12528``. That round case was run by hand with the command of ``make metal-round-cases``, the other round cases were not run again.

Before choosing, the two candidates were compared on placement estimates (``estimate_parasitics -placement``) of ``occ_150_reload`` at 5fe63e3. Moving ``u_fbuf_cur_0/u_sram/A_DIN[26]`` alone behind ``load_slew12529`` left ``u_fbuf_cur_1`` almost as it was (0.307 to 0.299 ns estimated, 0.571 ns extracted), and moving the branch took both SRAMs of ``net9768`` from about 0.31 to 0.17 ns estimated. The branch was moved. The flow's slow SPEF of both revisions then gave, at the slow corner in ``func``:

============================================ ==================== ====================
Net or pin                                   5fe63e3              28293db and 14ac182
============================================ ==================== ====================
``net9768``, total capacitance               262 fF               70 fF
``net12519``, total capacitance              211 fF               358 fF
``u_fbuf_cur_0/u_sram/A_DIN[26]``            0.596 ns             0.210 ns
``u_fbuf_cur_1/u_sram/A_DIN[26]``            0.571 ns             0.210 ns
``u_fbuf_cur_2/u_sram/A_DIN[26]``            0.308 ns             0.553 ns
``u_fbuf_next_0/u_sram/A_DIN[26]``           0.310 ns             0.555 ns
setup slack at ``u_fbuf_prev_1`` bit 26      5.126 ns             5.010 ns
============================================ ==================== ====================

The figures are equal in both revisions to the digits shown. In sign-off the worst SRAM input slew at the slow corner is now ``u_fbuf_cur_0/u_sram/A_DIN[19]`` at 0.5702 ns.

Rounds
------

The base's round ran at 28293db and the ECO revision's at 14ac182, each at 4 threads (``make GRADE=150 reload-gds``, ``make GRADE=150 reload-eco-gds``):

=============================== ================== ======================
Round                           ``occ_150_reload`` ``occ_150_eco_reload``
=============================== ================== ======================
spares taken                    72 + 3 diodes      72 + 1 diode
largest distance (um)           371.9              371.9
nets routed, first session      228                225
of them over a taken spare      85                 84
nets in pieces after it         0                  0
nets routed, second session     8                  4
markers, antenna violations     0, 0               0, 0
kept nets changed, both         0, 0               0, 0
clk_core setup, final (ns)      +0.030             +0.041
hold, final (ns)                +0.036             +0.037
first session (s)               651                710
=============================== ================== ======================

Sign-off of the base
--------------------

``make GRADE=150 signoff-reload-part SIGNOFF_ARGS=--record`` at 28293db::

    PASS  electrical   19 of 19 items passed, 260 s
    SIGNOFF PASS occ_150_reload: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL occ_150_eco_reload (not signed off): 29 passed; failed: parasitics; not applicable: rebuilt, levels, faults, record

``equiv`` proved 7,528 of 7,528 registers against the reload netlist, and ``rtl`` 7,462 of 7,462 next states and 7,460 of 7,460 clocks and resets against the reload RTL. The base's own checks, views and pictures passed: kept wires of both sessions, the change-file cases, fill, clock targets, the floorplan check, scan shift through 9 chains, the four-state run with 56 free spare flops at 0, the stricter antenna deck (50 markers, none above a ratio of 220), 1,116 view arcs within 10 ps at each corner, the layout picture with 75 spares marked and five frames on the final netlist. The trunk ``clk_core_regs`` and the worst hold are as at 5fe63e3 (217.382 fF against 206.643 fF in the spare layout, hold +0.036 ns).

The ECO revision's tie net
--------------------------

The ECO revision failed ``parasitics`` at 28293db::

    FAIL  parasitics   0 of 3 items passed, 309 s
            fail slow_1p08V_125C: 1 of 52578 loaded nets have no or partial parasitics (unrouted or open?): spare_x05y06_low

Its views failed on the same net (``driver spare_x05y06_tielo_0/L_LO has loads but no parasitics``). The round had taken three spares of cluster ``x05y06`` (for ``reload_next_count2``, ``reload_next_next2`` and ``reload_next_step2``), and routed the cluster's tie-low net again. The flow's SPEF after the round and the final SPEF show the same split: the tie and eleven pins in one piece of the resistor network, the inputs of ``nor2_0``, ``nor2_1`` and ``inv_1`` in the other. LVS found no open, and the wire's shapes join at (1103.04, 1309.98) um. The base took the same three spares, and its tie net extracted whole.

``eco/spef_pieces.py`` now lists the nets of a SPEF whose pins lie in more than one piece of their resistor network (cases in ``tests/cases/spef_pieces.sh``, in CI). The nets in pieces after the round go to the second session, and the build stops when any is left after it (03f0663). In the four reload layouts only ``spare_x05y06_low`` of the grade's ECO revision was in pieces. The second session routed it again, and its router wired it the same way::

    reload markers: 0 after the round, 2 diode nets, 4 nets over diodes and 1 nets in pieces; 0 markers, 0 antenna violations and 0 cells added, resized, moved or removed after the second session, spef_pieces: 1 nets in pieces in build/occ_150_eco_reload/reports/metal_markers.after.spef

On a copy, the wire was written again with a point wherever another path of the net meets a segment, and once with the joining path reversed. Both extracted as before, and neither was kept. Why the extractor leaves that piece apart was not traced further. The ECO revision's round now leaves the spares of ``x05y06`` alone (``METAL_SPARE_AVOID`` in ``eco/reload.mk``, 14ac182). The three gates went to ``spare_x06y06_sdfrbpq_0`` (273.4 um from its pins), ``spare_x06y05_xor2_0`` and ``spare_x06y06_nor2b_0``, and the worst slack through the change's new pins before routing was +0.405 ns for setup (``reload_prev_count4``) and +0.091 ns for hold, against +0.159 and +0.089 ns in the base. The round then left no net in pieces::

    reload markers: 0 after the round, 1 diode nets, 3 nets over diodes and 0 nets in pieces; 0 markers, 0 antenna violations and 0 cells added, resized, moved or removed after the second session, spef_pieces: 0 nets in pieces in build/occ_150_eco_reload/reports/metal_markers.after.spef

``make GRADE=150 reload-eco-signoff SIGNOFF_ARGS=--record`` at 14ac182 then gave::

    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 140 s
    SIGNOFF PASS occ_150_eco_reload: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` and ``rtl`` proved the same counts as in the base. Its own checks, views and pictures passed: kept wires of both sessions (0 changed), fill, clock targets, the pin map, port slack and port budgets, scan shift through 9 chains, the four-state run with 56 free spare flops at 0, the stricter antenna deck (50 markers, none above a ratio of 220), 1,116 view arcs within 10 ps at each corner, the layout picture with 73 spares marked and five frames on the final netlist. The trunk ``clk_core_regs`` has 215.977 fF against 204.174 fF in the spare layout (coupling +17.304 fF, as at 5fe63e3), and the worst hold at the fast corner is +0.037 ns in both modes against +0.042 ns in the spare layout.

Rebuild
-------

The procedure changed after the sign-offs it serves, so the other rounds were built again in folders of their own (``RELOAD_BUILD_DIR`` and ``RELOAD_ECO_BUILD_DIR`` set to ``build/*_rebuild``). At 28293db the 133 MHz base and ECO revision, and at 14ac182 the 133 MHz base and ECO revision and the grade's base, gave databases equal byte for byte to the signed-off ones. Their final DEF and netlist are equal, and their SPEF differs only in the date line.

CI
--

``.ci/run`` in a clean worktree of 83f70d8 with an empty HOME and nothing else running passed in 999 s (03:01:23 to 03:18:02 UTC), with the new step and the reader's new cases among its lines::

    PASS spef_pieces_split: exited 1, spef_pieces: 1 nets in pieces in tests/cases/spef_pieces_split/occ.spef
    PASS spef_pieces_truncated: exited 1, spef_pieces: FAIL tests/cases/spef_pieces_truncated/occ.spef: net spare_x05y06_low has no *END
    PASS spef_pieces_whole: exited 0, spef_pieces: 0 nets in pieces in tests/cases/spef_pieces_whole/occ.spef
    PASS spef_pieces_cases (1 s)
    PASS listed_misses_error_after_fail: FAIL listed misses: 1 unlisted, 1 listed
    PASS listed_misses_cases (2 s)
    PASS flow (684 s)
    failed steps: none
    29 passed, 0 failed

Not checked
-----------

- Why the extractor splits ``spare_x05y06_low`` in the ECO revision was not traced. Another tie net that the router wires in the same way would stop the build after the second session, and its cluster would have to be left out in the same way.
- The dry run's targets (``eco/metal.mk``) keep the round's own antenna rounds and have no step for nets in pieces. They were not run again.
- ``scripts/spef_coupling.py`` still refuses ``net9768`` of the grade's SPEF (a coupling line naming neither of its nodes).
