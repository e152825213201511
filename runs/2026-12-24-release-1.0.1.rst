Release 1.0.1 run
=================

Release 1.0.1 changes tests, checks and records only. The RTL, the constraints, the flow scripts and the ECO edits are those of release 1.0 (commit 351cb75), so the layouts of both revisions are the ones that the release run of dc35e34 built from an empty build folder (``2026-12-23-release-run.rst``). What changed since 1.0:

- the testbench: a bad first configuration word after a core reset (``bad_config`` segments 3 and 4) and a request in the cycle in which ``rst_core_n`` falls (``reset_core`` segments 0 and 1), with the model's handling of both and the interface text that states them
- the full picture run of five 1920x1080 frames (``make picture``, ``make picture-netlist``), the case line's position bits 19:16, and the bench's wrap count (``2026-12-24-picture-run.rst``)
- ``eco/port_slack.tcl`` reads its SPEF ahead of the SDC, and ``make eco-port-slack`` gives it the final stage's SPEF (``2026-12-23-release-run.rst``, After the run)
- ``make deep-paths`` and the stage budgets of the two deepest clk_core paths in ``doc/plan.rst``
- ``make signoff`` runs the picture on the RTL and on each revision's final netlist as parts of its own

Run
---

``make signoff SIGNOFF_ARGS=--record`` ran at commit c551a29 on the release run's build, in 4,065 s. Every flow stage of both revisions was up to date by its input hashes (``stage synth: up to date`` to ``stage gds: up to date``, and the same for the ECO round, final stage and GDS), so nothing of the layout was rebuilt. The sign-off runs, the own checks, both views checks and the three picture runs ran again::

    signoff part base: passed
    signoff part eco: passed
    signoff part views_base: passed
    signoff part picture: passed
    SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco-check-wires: 0 kept nets with changed wires in build/occ_eco/reports/antenna.nets.txt
    CHECK VIEWS PASS: 1116 arcs within 10 ps
    PASS picture: 5 frame(s) on the RTL
    PASS picture: 5 frame(s) on build/occ/final/occ.v
    PASS picture: 5 frame(s) on build/occ_eco/final/occ.v

The record option wrote 15 figures a revision to ``runs/signoff.csv``, and the file came out unchanged, figure for figure the release 1.0 record. The sign-off figures are those of release 1.0:

=================================== ============ ============
Figure                              Base         ECO revision
=================================== ============ ============
clk_core setup, slow                +0.239677 ns +0.057856 ns
hold, worst (fast)                  +0.036816 ns +0.036816 ns
power, typical, workload            60.353 mW    60.348 mW
bench, sub-block cycles and latency 8.00, 16     8.00, 16
line and branch coverage            100%, 99.6%  100%, 99.6%
mutants, all and control            100%, 100%   100%, 100%
cells added or moved                             51
DRC, LVS, routing, antenna          pass         pass
=================================== ============ ============

The bench check passed 16 of 16 items on the twelve runs with the new segments, and gatesim 24 of 24 on the synthesized and final netlists.

Own checks
----------

===================================== =========================================================== ======
Check                                 Result                                                      Status
===================================== =========================================================== ======
``check-clocks``, base                insertion 2.433 ns, skew 0.421 / 0.358 / 0.332 ns           pass
``check-final``, base                 utilization 45.77%, ratio 1.4987, south-east region         pass
``scan-shift``, ``xcheck``, both      9 chains, four-state reset run                              pass
``check-antenna-strict``              0 markers, 0 above a ratio of 220                           pass
``eco-check-pins``                    pin map, outline, utilization within 2 points of 46%        pass
``eco-port-slack``                    req_strobe +0.058 / +1.311 / +2.018 ns, res_* +2.735 /      pass
                                      +2.999 / +3.141 ns
``check-views``, both                 1,116 arcs within 10 ps at each corner                      pass
===================================== =========================================================== ======

The port script now reads sign-off's figures at every corner.

Full picture
------------

================= ======== ======= ======= ========= ===== ================ ==========
Design            Results  None    Covered Uncovered Wraps Simulation       Verdict
================= ======== ======= ======= ========= ===== ================ ==========
RTL               648,000  639,934 2,988   5,078     4     58.5 s           BENCH PASS
base netlist      648,000  639,934 2,988   5,078     4     295.8 s          BENCH PASS
ECO netlist       648,000  639,934 2,988   5,078     4     277.0 s          BENCH PASS
================= ======== ======= ======= ========= ===== ================ ==========

All three print ``FIGURE subblock_cycles 8.00`` and ``FIGURE latency_cycles 16`` with no flag, and each netlist run first passed the twelve runs (``twelve runs on the netlist: 12 of 12 BENCH PASS``). The netlist runs built their bench in 184 and 169 s.

Release
-------

On the same build, ``signoff run signoff/occ.toml --release -j 6 --out build/signoff/occ-release`` ended ``SIGNOFF PASS occ: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 809 s, with the comparison against ``runs/signoff.csv`` included. ``signoff run signoff/occ_eco.toml --release -j 8 --out build/signoff/occ_eco-release`` ended ``SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults`` in 845 s. In release mode sign-off's DRC runs without the kit's extra rules, which it leaves out of a release of over 10,000 cells (its note).

CI (``.ci/run``) passed on commit 0a67ef1 in a clean worktree with an empty HOME in 699 s (``failed steps: none``, 6 passed, the picture step among them at 99 s).

Not checked
-----------

- No layout stage ran, so the run shows that the build's stages match their inputs, not that an empty build folder gives the same layout. That was shown for the same stage inputs by the release run of dc35e34.
- The netlists ran with zero delay, the SRAM's functional view and one flop table replaced by a checked nonblocking block, in two states, so X propagation and timing are not checked there.
- The ECO revision's final stage times against ``constraints/occ.sdc``, not against the revision's SDC, and the flow's ECO round and final stage read the SDC before the SPEF. Their own port figures are therefore not sign-off's. Sign-off and ``eco/port_slack.tcl`` use the revision's SDC.
