Reload layouts of both grades: a count that resets to 0, and rounds without router markers
========================================================================================

The first reload layouts (``runs/2026-12-26-reload-fix.rst``) failed ``equiv`` and ``rtl`` at 133 MHz, and the grade's rounds stopped in the router. The RTL count reset to 16, a spare flop resets to 0, so the change stored bit 4 inverted, and the checker paired none of the 15 counter flops with ``idle_count``. The grade's rounds stopped with ``DRT-0053`` in the router's second pass, after spare diodes for antenna violations.

The count
---------

``idle_count`` now resets to 0 in both patches (``eco/reload.patch``, ``eco/reload_150.patch``) and counts as before. A loader's own rows 0 to 2 take at least 56 beats after a reset, one beat a cycle, while an idle loader's count reaches 16 at the 16th edge, and a pending sub-block clears the count whatever its reset value. The reloads are therefore those of the count that reset to 16 (``doc/plan.rst``, Reload at a frame start). The logs of the twelve reload runs and ``frames_no_pause`` on both reload RTLs equal those of d16cb87's count, and the function sign-off, sweeps, runs at other ``REACH``, pictures and the hand-made counter mutants were run again at 4c260a2 (``doc/verification.rst``, Reload parts).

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

Two changes of the procedure come with the new change files.

- Every signal or clock net whose held wire covers a taken spare on Metal1 or Metal2 is routed again with the changed nets, the clusters' tie nets among them (``eco/metal.tcl``, Taken spares). The first reload rounds left 8 and 12 markers after their first route, shorts between new nets and held wires over the spares' pins. With 79 to 85 such nets released the first route ended with no marker in all four rounds.
- The round no longer routes a second time. With the same change files, the round's second detailed route, for the nets of the spare diodes that the antenna check asked for, stopped with ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker`` in three of the four rounds, the 133 MHz base among them, on 2 to 8 nets. The round now takes the diodes after its route and writes their nets, their former tie nets and the signal nets over them to ``reports/metal.diode_nets.rpt``, and the second session (``metal_markers``), which already routed the nets of markers, routes them from a fresh database. The build stops unless that session leaves no marker and no antenna violation. A first version also ran the incremental global route after taking the diodes, which took the wires of those nets: ``eco: 2 nets have no wire`` (133 MHz) and 6 in the grade. It is not done now.
- The second session inserted no diode of its own. The flow's antenna repair after the edits read the old wires of the spare diodes' nets, which do not reach the diodes yet, and added 2, 1, 3 and 2 diode cells (``ANTENNA_841`` and ``ANTENNA_842`` in the 133 MHz base). Sign-off of the 133 MHz layouts at 18ca554 found them, since they moved fill::

      FAIL  frozen       5 of 6 items passed, 236 s
              fail base_layers: 15 changes: FILLER_352_1868 (sg13g2_fill_4 gone from 906.72 1341.9 R0), ...

  That run was stopped. The second session's edits (``eco/metal_markers.tcl``) now turn the repair off, and the build stops on any cell that the session adds, resizes, moves or removes. Without those cells the spare diodes' nets met the antenna rule after the second session's route in all four layouts.

The four rounds at 4 threads each, side by side (``make -j2 reload-gds reload-eco-gds`` and the same with ``GRADE=150``, first sessions at 56e4ea1, second sessions and final stages at ecaca06):

=============================== ============== ============== ============== ==============
Round                           ``occ_reload`` ``occ_eco_``   ``occ_150_``   ``occ_150_``
                                               ``reload``     ``reload``     ``eco_reload``
=============================== ============== ============== ============== ==============
spares taken                    72 + 1 diode   72 + 1 diode   72 + 3 diodes  72 + 2 diodes
largest distance (um)           306.7          300.2          371.9          371.9
nets routed, first session      226            232            225            223
of them over a taken spare      79             85             85             83
markers after it                0              0              0              0
nets routed, second session     3              2              8              5
markers, antenna violations     0, 0           0, 0           0, 0           0, 0
cells changed, second session   0              0              0              0
kept nets changed, both         0, 0           0, 0           0, 0           0, 0
clk_core setup, final (ns)      +0.264         +0.070         +0.030         +0.036
hold, final (ns)                +0.015         +0.015         +0.036         +0.037
first session (s)               613            598            611            573
=============================== ============== ============== ============== ==============

The final figures are the flow's own (``logs/final.log``), before sign-off. In both grades the antenna check named ``u_loader_next/return_row[2]``, a net that the change does not touch but that the first session routed again over a taken spare. It took a diode 88.3 um away.

Sign-off
--------

SIGNOFF_RESULTS

Not checked
-----------

- The dry run's targets (``eco/metal.mk``) keep the round's own antenna rounds, without ``METAL_DIODE_SESSION``, and were not run again.
- The reroute over taken spares can put a net on the tracks beside a held clock wire at the default spacing (``doc/integration.rst``, Clock wires). The own checks compare ``clk_core_regs`` alone.
