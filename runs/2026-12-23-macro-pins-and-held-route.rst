SRAM output capacitance and the ECO revision's kept wires
=========================================================

The build of 8c2c3fa (``2026-12-23-estimate-pass.rst``) left two items open: sign-off read ``u_fbuf_prev_0/u_sram/A_DOUT[17]`` at 64.58 fF against the SRAM's 64 fF at the slow corner, and the ECO revision's router changed the wires of 55 nets that the round had not given it. This record gives the cause and the fix of each and the runs that tried them. The release run that signed both revisions off is in ``2026-12-23-release-run.rst``.

SRAM output capacitance
-----------------------

Diagnosis. The ECO round's SPEF is the same extraction as sign-off's: the kit's ``IHP_rcx_patterns.rules``, with the capacitance unit scaled by 1.12 at the slow corner. Both read the net ``u_fbuf_prev_0/sram_data[17]`` at 54.42 fF of wire before scaling (``eco2.after.spef`` and sign-off's ``slow_1p08V_125C.spef`` of that build). In a session with the final database, the constraints and sign-off's slow SPEF, ``report_net`` gave 64.2 to 64.6 fF, and::

    report_check_types -max_capacitance                 u_fbuf_prev_0/u_sram/A_DOUT[17]  0.064000  0.064579  -0.000579 (VIOLATED)
    report_check_types -max_capacitance -violators      (nothing)
    sta::max_capacitance_violation_count                0

The SRAM's Liberty sets ``max_capacitance : 0.064`` on ``bus(A_DOUT)``, not on its bits. OpenSTA's worst-pin report applies it, while the violator listing and the count leave it out. Sign-off's report is the worst-pin one, the round's repair read the listing, so the round never saw the pin. This is the same with one corner or two loaded.

Fix (commit 10dc8fd). ``flow/macro_pins.tcl`` checks the net of every macro pin on its own with ``report_check_types -max_slew`` and ``-max_capacitance -net``, and stops on a line it cannot parse or when it finds no macro net. The ECO round adds what it finds to its slew and capacitance violators, which get a buffer beside the SRAM pin or driver. The final stage appends the same check to ``final.electrical.txt``. On the database of 8c2c3fa it listed ``u_fbuf_prev_0/u_sram/A_DOUT[17] -max_capacitance`` (the bad input that the check must fail on) in 6 s.

Run. ``make gds power-sources`` on the build of 8c2c3fa, which reran only the two ECO rounds, the final stage and the GDS (routing at 12 threads):

======================= ========================================== ==========================
Stage                   Round report                               Time
======================= ========================================== ==========================
eco                     macro pins over a limit: 6 (A_DOUT[17],    2,138 s
                        [18], [23], [42] of u_fbuf_prev_0,
                        A_DOUT[43] of u_fbuf_next_0, A_REN of
                        u_fbuf_prev_2); 6 drivers upsized, 16
                        buffers; 459 added, 6 resized, 6 moved;
                        0 markers
eco2                    macro pins over a limit: 0; 37 added;      1,584 s
                        0 markers; antenna nets 1 before, 0 after
final                   0 macro pins over a limit                  69 s
======================= ========================================== ==========================

``signoff run signoff/occ.toml --only electrical,slack -j 2`` on that database, with no pending row::

    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        39 of 39 items passed, 152 s
    figures: period_ns=7.518 setup_slack_ns=0.23968 hold_slack_ns=0.036816

Kept wires of the ECO revision
------------------------------

Diagnosis. The revision's router changed 55 kept nets: 36 signal nets in the decision unit and the gathers, and 19 clock nets, among them ``clknet_0_clk_core`` and the window row clocks' roots. Setting the wires FIXED or the nets ``dont_touch`` does not stop it. A route that held every kept net (each made special, its wire copied into special shapes and detached, its guides put aside) kept them all, but left 70 markers, 64 of them Metal2 shorts where kept Metal2 wires cover the new and moved cells' pins.

Fix (commit e15e9d9). ``eco/held_route.tcl`` is that held route, with one change: in the round's first route, a signal or clock net whose Metal1 or Metal2 wire, or a via from Metal1, overlaps a new, moved or resized cell is routed again too, and the nets report names it with the reason ``over_cell``. The round's kept-wire comparison and ``make eco-check-wires`` are unchanged.

Trials, each the revision's round run on its own (``flow/eco.tcl`` with the revision's environment, 4 threads) from the base's final database of 8c2c3fa:

========================================= ========= ============= ===================== ========
Released beside the changed nets          Released  Markers       Kept nets changed     Time
========================================= ========= ============= ===================== ========
nothing (held-route trial of the last     0         70            0 of 54,687           
session)
signal nets over changed cells            45        4 (Metal2     not taken to its end  
                                                    shorts with
                                                    two clock
                                                    leaf nets)
signal and clock nets over changed cells  50        0             0 of 54,000           7.5 min
========================================= ========= ============= ===================== ========

On the base rebuilt with the macro-pin check (above), the same round (3 threads, to a scratch folder) gave 2 cells added and 50 moved, 152 nets routed (102 with changed pins, 2 new, 48 over changed cells), 0 markers, 0 of 54,004 kept nets changed, slow-corner setup +0.106 ns and fast-corner hold +0.037 ns in the round's own figures. ``eco/frozen_except.py --check`` on its cell report passed (the same 50 cells as the committed list). The round's line ``N nets to route (M of them with changed pins)`` counts the released nets in M too.

Port slack script
-----------------

``eco/port_slack.tcl`` had timed all three corners in one session and read ``req_strobe`` at -0.001 ns at the slow corner where sign-off read +0.061 ns. The SDC takes the port budgets from the registers' mean clock arrival at each corner, and with three corners loaded one corner's arrival served for all. The script now times each corner in a session of its own, from one SPEF of the kit's rules scaled as sign-off scales it, and fails on a negative slack. On the revision of 8c2c3fa with that round's SPEF it read:

================ =========== ======== ========
Corner           Ports       Setup    Hold
================ =========== ======== ========
slow_1p08V_125C  req_strobe  0.038    1.245
slow_1p08V_125C  res_*       2.753    0.369
typ_1p20V_25C    req_strobe  1.326    0.705
typ_1p20V_25C    res_*       2.984    0.236
fast_1p32V_m40C  req_strobe  2.006    0.446
fast_1p32V_m40C  res_*       3.153    0.128
================ =========== ======== ========

The slow corner's ``req_strobe`` still reads 23 ps below sign-off's +0.061 ns; that rest was not traced (the SPEF is the round's, before fill, while sign-off extracts the final database). With a copy of the SPEF whose capacitance unit was 6 pF the script printed negative slacks and exited 1.

New own checks of the revision
------------------------------

``make eco-signoff`` now also runs ``eco-check-pins`` (``scripts/check_eco_pins.tcl``: the 50 moved pins on Metal2 on the east half of the south edge in the order res_data[47] to res_data[0], res_valid, req_strobe, clear of ``fab_out``; every other port where the base has it; the same die and core), ``eco-port-slack``, ``eco-scan-shift`` and ``eco-xcheck`` on the revision's netlist. On the revision of 8c2c3fa the pin check passed, and on the base's database, whose pins are on the east edge, it failed (exit 1). Scan shift (9 chains, 7,424 flops, 61 s) and the four-state reset run passed on that revision's netlist.
