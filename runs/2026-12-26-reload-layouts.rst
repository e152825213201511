Reload layouts of both grades: a count that resets to 0, and rounds without router markers
========================================================================================

The first reload layouts (``runs/2026-12-26-reload-fix.rst``) failed ``equiv`` and ``rtl`` at 133 MHz, and the grade's rounds stopped in the router. The RTL count reset to 16, a spare flop resets to 0, so the change stored bit 4 inverted, and the checker paired none of the 15 counter flops with ``idle_count``. The grade's rounds stopped with ``DRT-0053`` in the router's second pass, after spare diodes for antenna violations.

The count
---------

``idle_count`` now resets to 0 in both patches (``eco/reload.patch``, ``eco/reload_150.patch``) and counts as before. A loader's own rows 0 to 2 take at least 56 beats after a reset, one beat a cycle, while an idle loader's count reaches 16 at the 16th edge, and a pending sub-block clears the count whatever its reset value. The reloads are therefore those of the count that reset to 16 (``doc/plan.rst``, Reload at a frame start). The logs of the twelve reload runs and ``frames_no_pause`` on both reload RTLs equal those of d16cb87's count, and the function sign-off, sweeps, runs at other ``REACH``, pictures and the hand-made counter mutants were run again at 4c260a2 (``doc/verification.rst``, Reload parts).

Report lines of those runs at 4c260a2 (``make [GRADE=150] BENCH_JOBS=2 NUM_CORES=2 TARGET``, ``NUM_CORES=4`` for ``reload-function``)::

    PASS no pause: frames_no_pause fails as filed on build/occ_fix/rtl and passes on build/occ_reload/rtl
    PASS no pause: frames_no_pause fails as filed on build/occ_150_fix/rtl and passes on build/occ_150_reload/rtl
    late word sweep at REACH 12 on build/occ_150_reload/rtl: 128 of 128 passed, 0 failed
    twelve runs at REACH 16 on build/occ_150_reload/rtl: 12 of 12 passed
    PASS picture: 5 frame(s) on the RTL
    PASS  mutants      2 of 2 items passed, 97 s
    SIGNOFF PARTIAL occ_reload (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL occ_150_reload (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

The comparison with d16cb87's count gave ``equal`` for all 26 logs at ``REACH`` 8 (13 runs in each grade), leaving out the simulator's own lines, and for the 6 regenerated runs at ``REACH`` 12 and 16. The mutant table is in ``doc/verification.rst``. These runs and the mutant copies ran outside the main build folder, and their logs are not committed.

A count of the cycles still to wait, loaded with 16 and counted down, was tried first (e69d879). Its term ``idle_wait == 0`` put three gates and the wires between five clusters into the reload's path, and the 133 MHz round stopped before routing::

    Error: eco.tcl, 395 metal: the change fails in func before routing: hold 0.015 ns at the fast corner, setup -1.133 ns at the slow corner

With the count counting up, the idle term is one multiplexer selected by bit 4 (``idle_long = count4 ? idle : count4``). The first gates of that count rippled the carry through four ``nand2b`` gates, which the grade's picks spread over five clusters, and the grade's rounds stopped before routing at -0.556 ns (base) and -0.305 ns (ECO) on ``reload_prev_count0`` to ``reload_prev_count3_d``. The carries are now two gates deep, and the 19 gates of a loader match the patch's counter in all 32 states of its five flops with both values of ``idle``, the 15 states that the count never reaches included (``eco/reload_change.py``; ``--break count2_d`` gives 48 differing states). The worst slack through the change's new pins before routing was then:

=========================== ============== ============== ============== ==============
Round                       ``occ_reload`` ``occ_eco_``   ``occ_150_``   ``occ_150_``
                                           ``reload``     ``reload``     ``eco_reload``
=========================== ============== ============== ============== ==============
setup, slow (ns)            +0.162         +0.163         +0.159         +0.158
hold, fast (ns)             +0.129         +0.130         +0.089         +0.091
=========================== ============== ============== ============== ==============

The setup figures are on ``reload_prev_count4`` (133 MHz) and ``reload_prev_count0`` (grade), and the whole design kept its start's worst setup before routing in every round but the 133 MHz base (+0.250 to +0.162 ns).

The rounds
----------

Three changes of the procedure come with the new change files.

- Every signal or clock net whose held wire covers a taken spare on Metal1 or Metal2 is routed again with the changed nets, the clusters' tie nets among them (``eco/metal.tcl``, Taken spares). The first reload rounds left 8 and 12 markers after their first route, shorts between new nets and held wires over the spares' pins. With 79 to 85 such nets released the first route ended with no marker in all four rounds.
- The round no longer routes a second time. With the same change files, the round's second detailed route, for the nets of the spare diodes that the antenna check asked for, stopped with ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker`` in three of the four rounds, the 133 MHz base among them, on 2 to 8 nets. The round now takes the diodes after its route and writes their nets, their former tie nets and the signal nets over them to ``reports/metal.diode_nets.rpt``, and the second session (``metal_markers``), which already routed the nets of markers, routes them from a fresh database. The build stops unless that session leaves no marker and no antenna violation. A first version also ran the incremental global route after taking the diodes, which took the wires of those nets: ``eco: 2 nets have no wire`` (133 MHz) and 6 in the grade. It is not done now.
- The second session adds no diode cell of its own. At first the flow's antenna repair after the edits read the old wires of the spare diodes' nets, which do not reach the diodes yet, and added 2, 1, 3 and 2 diode cells (``ANTENNA_841`` and ``ANTENNA_842`` in the 133 MHz base). Sign-off of the 133 MHz layouts at 18ca554 found them, since they moved fill::

      FAIL  frozen       5 of 6 items passed, 236 s
              fail base_layers: 15 changes: FILLER_352_1868 (sg13g2_fill_4 gone from 906.72 1341.9 R0), ...

  That run was stopped. The second session's edits (``eco/metal_markers.tcl``) now turn the repair off, and the build stops on any cell that the session adds, resizes, moves or removes. Without those cells the spare diodes' nets met the antenna rule after the second session's route in all four layouts.

The four rounds at 4 threads each, two or four side by side (``make -j2 reload-gds reload-eco-gds`` and the same with ``GRADE=150``). The 133 MHz first sessions ran at 56e4ea1 and their second sessions and final stages at ecaca06. The grade's rounds ran whole at 5fe63e3 (Grade, below):

=============================== ============== ============== ============== ==============
Round                           ``occ_reload`` ``occ_eco_``   ``occ_150_``   ``occ_150_``
                                               ``reload``     ``reload``     ``eco_reload``
=============================== ============== ============== ============== ==============
spares taken                    72 + 1 diode   72 + 1 diode   72 + 3 diodes  72 + 2 diodes
largest distance (um)           306.7          300.2          371.9          371.9
nets routed, first session      226            232            226            224
of them over a taken spare      79             85             85             83
markers after it                0              0              0              0
nets routed, second session     3              2              8              6
markers, antenna violations     0, 0           0, 0           0, 0           0, 0
cells changed, second session   0              0              0              0
kept nets changed, both         0, 0           0, 0           0, 0           0, 0
clk_core setup, final (ns)      +0.264         +0.070         +0.030         +0.040
hold, final (ns)                +0.015         +0.015         +0.036         +0.038
first session (s)               613            598            about 700      about 700
=============================== ============== ============== ============== ==============

The final figures are the flow's own (``logs/final.log``), before sign-off. In both grades the antenna check named ``u_loader_next/return_row[2]``, a net that the change does not touch but that the first session routed again over a taken spare. It took a diode 88.3 um away.

Sign-off
--------

``make signoff-reload-part SIGNOFF_ARGS=--record`` at ecaca06 signed off the 133 MHz reload layouts::

    SIGNOFF PASS occ_reload: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco_reload: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proved the next states, clocks and resets of 7,446 of 7,446 registers against the reload netlist and ``rtl`` 7,377 of 7,377 against the reload RTL, with the 15 counter flops paired. Before, 447 registers stayed unproved. The other figures of the two layouts are in the README and ``runs/signoff.csv``. The own checks passed on both: kept wires of both sessions (0 changed), the change-file cases, fill, clock targets, the floorplan check or the ECO revision's pin map with port slack and budgets, scan shift through 9 chains (7,439 scan flops, all on chains), the four-state reset run with 56 free spare flops at 0, and ``clk_core_regs`` at 209.539 fF against 209.356 fF in the spare base (coupling 82.298 against 82.026 fF) and 209.922 against 209.674 fF in the ECO revision. The stricter antenna deck gave 24 markers in the base and 8 in the ECO revision, none above a ratio of 220. The views passed at each corner (1,116 arcs within 10 ps).

Grade
-----

The grade's first sign-off, of layouts whose second sessions ran at ecaca06, stopped with the SRAM's slew limit in both revisions::

    FAIL  electrical   17 of 19 items passed, 667 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fbuf_cur_0/u_sram/A_DIN[26] 0.6012 ns (at most 0.5952)

That pin had 0.5946 ns in the grade's fixed and spare layouts (``runs/2026-12-25-late-word-eco.rst``). Its net ``net9768`` was not routed again, but its capacitance rose from 210.3 to 213.0 fF (slow SPEF), 2.6 fF of it coupling to ``u_loader_prev/stage_rows[6]``. That net is the Q net of the flop after which the change put ``reload_cur_count3`` on its scan chain, so the round routed it again, and it now runs beside ``net9768``'s branch near (560, 1320) um. The run was stopped. A first remedy picked chain places by distance plus the spread of their Q nets: it moved other chain places, and the grade's counter path ``reload_prev_count0`` to ``reload_prev_count2_d`` then had -0.109 ns before routing (reverted). The grade's rounds now leave that one flop out of the chain places (``METAL_CHAIN_AVOID`` in ``eco/reload.mk``), and ``reload_cur_count3`` follows ``u_loader_prev/stage_rows[4]`` (47.8 um).

``make GRADE=150 signoff-reload-part SIGNOFF_ARGS=--record`` at 5fe63e3 then gave::

    FAIL  electrical   17 of 19 items passed, 184 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fbuf_cur_0/u_sram/A_DIN[26] 0.5962 ns (at most 0.5952)
    SIGNOFF FAIL occ_150_reload (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL occ_150_eco_reload (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

with 0.5961 ns in the ECO revision. The coupling to ``u_loader_prev/stage_rows[6]`` is gone, and ``net9768`` now has 210.9 fF against 210.3 fF in the spare layout, the whole difference in its ground capacitance, with no neighbour's coupling changed by more than 0.1 fF. The driver's input net ``write_data[26]`` is unchanged (203.5 fF). The 0.6 fF was not traced further. Every other check passed in both revisions, ``equiv`` with 7,528 of 7,528 registers and ``rtl`` with 7,468 of 7,468, and the mutants as on the fixed grade (28 of 30, survivors 11 and 25).

The grade's layouts start with 0.6 ps of slew to spare at that pin, so a metal change anywhere along ``net9768`` can break it. A metal-only remedy is to move the load of the net's 500 um branch, the buffer ``wire12528``, to the output of its buffer ``load_slew12529``. The change reader accepts moves onto new nets only. An all-layer remedy is to size ``gain9778`` (``sg13g2_buf_4``) up in the grade's fixed layout. Neither is made here, and the grade's reload layouts are not signed off. The first remedy followed (``runs/2026-12-26-grade-reload-slew.rst``).

The grade's own checks, views and pictures passed in both revisions: kept wires of both sessions (0 changed), fill, clock targets, the floorplan check or the ECO revision's pin map with port slack and budgets, scan shift through 9 chains, the four-state reset run with 56 free spare flops at 0, the stricter antenna deck (50 markers each, none above a ratio of 220, as in the spare layouts of 6c7fbc0), 1,116 view arcs within 10 ps at each corner, and five frames on each final netlist. The trunk ``clk_core_regs`` gained more than in the 133 MHz part::

    net clk_core_regs, capacitance in fF with each file's C_UNIT
    total                              206.643   217.382   +10.739
    coupling                            88.912   105.457   +16.546

and 204.174 to 215.981 fF in the ECO revision (coupling +17.304 fF). The grade's worst hold at the fast corner fell from +0.042 to +0.036 ns (base) and +0.038 ns (ECO) in both modes (``reports/metal_timing.txt``). Which of the nets routed again took the tracks beside the trunk was not traced.

Rebuild
-------

The procedure changed after the 133 MHz sign-off, and the grade's option is not set in the 133 MHz rounds. ``make reload-final RELOAD_BUILD_DIR=build/occ_reload_rebuild`` at 5fe63e3 rebuilt the 133 MHz base from its spare layout in a folder of its own: its final DEF, netlist and SPEF are equal byte for byte to those signed off.

CI
--

``.ci/run`` in a clean worktree of ecaca06 with an empty HOME, beside the 133 MHz sign-offs, failed: 26 passed, and ``fix_rtl`` and ``fix_150_function`` failed with ``stage grade_rtl: FAILED, build/occ_150/rtl/occ.sv was not written``. The grade's lane and the fixed parts' lane both made the grade's patched RTL at the same time, and one copy removed the other's folder. CI now makes it once before the lanes start (``scripts/ci.sh``). At 5fe63e3, beside the grade's rounds and sign-offs, it passed: 28 passed, 0 failed, in 1,150 s. At 434bd64, alone, it passed again: 28 passed, 0 failed, in 734 s.

Not checked
-----------

- The dry run's targets (``eco/metal.mk``) keep the round's own antenna rounds, without ``METAL_DIODE_SESSION``, and were not run again.
- The reroute over taken spares can put a net on the tracks beside a held clock wire at the default spacing (``doc/integration.rst``, Clock wires). The own checks compare ``clk_core_regs`` alone.
- ``scripts/spef_coupling.py`` refuses ``net9768`` in the grade's SPEF (``coupling *104536:A *49592:55 in net9768 names neither of its nodes``), so its capacitance by neighbour was summed by hand from the SPEF.
