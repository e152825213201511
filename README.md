# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`.

![Routed layout, base revision, commit 5e5b6b4](doc/images/routed.png)

The picture is the routed GDS of the base revision built from commit 5e5b6b4 (`make picture-gds`): three SRAMs (yellow) along the north edge and six in stacked pairs on the west, the logic between and below them, and the east gap with the feedthrough band. The ECO revision's GDS, with the request and result pins on the south edge, is in `doc/images/routed_eco.png`, and the placement by unit after the clock tree in `doc/images/placed.png` (commit 3fe4144).

## RTL freeze
RTL freeze is declared at commit 85c1e61, which fixes the outline: die 2337.12 x 1568.70 um, core 2316.96 x 1546.02 um (`core_size` in `flow/settings.tcl`). The RTL has not changed since. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. The frozen RTL is verified for REACH 8 to 13. At 14 to 16 a loader walks past the end of a row in 16-wide frames, and the fix changes the REACH 8 netlist, so it is not applied (`doc/verification.rst`).

## Status
The design is not signed off. The base revision was built from an empty build folder with the flow of commit 5e5b6b4, and its whole sign-off run (`signoff run signoff/occ.toml -j 10 --record`, with the pending list of commit ab47ca0) ended SIGNOFF FAIL. Apart from pending rows that no longer failed (routing, antenna, DRC, LVS, hold, clock slew and fanout all pass now), the misses that remain are setup at the slow corner on 4 endpoints and slew and capacitance on a few tens of pins, and two own checks miss: clock insertion delay and the decision unit's region. The pending list now holds exactly these (`signoff/pending`), and a repeat of the run with it was started but had not finished when this was written, so no SIGNOFF OPEN verdict is on record for it. The figures below come from that run and from the own checks run beside it on the same build (`runs/2026-12-23-closure-pass.rst`) unless the table names another.

| Target | Limit | Base revision | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | sign-off bench |
| Result latency | 18 cycles | 16 | sign-off bench |
| Mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 | sign-off mutants, commit f4539d6 |
| Line and branch coverage | 90% | 100% (679 lines), 99.6% (244 of 245 branches) | sign-off coverage, and in CI |
| Logic cells | about 31,000 | 40,603 after synthesis at REACH 8 | sign-off size |
| clk_core setup, slow corner | 0 | -0.763 ns, a miss (4 endpoints, 1.207 ns in all); typical and fast meet | sign-off slack |
| Hold, every corner and mode | 0 | +0.020 ns worst | sign-off slack |
| Clock insertion delay, slow | 2.7 ns | 2.825 ns, a miss | `scripts/check_clocks.tcl` on the final database |
| Clock skew, slow / typ / fast | 0.6 ns | 0.399 / 0.402 / 0.401 ns | same |
| Clock tree fanout and clock-pin slew | 8, 150 ps | met | sign-off clocks and electrical |
| Utilization | 46% | 46.05% (sign-off reads 46.26%, within its tolerance) | `scripts/check_floorplan.tcl` on the final database |
| Outline | 1.5:1 | 2316.96 x 1546.02 um core, ratio 1.4987 | same |
| Global route overflow | 0 | 0 | flow, commit 5e5b6b4 |
| Detailed route markers | 0 | 2 after routing, 0 after the ECO round | flow and sign-off routing |
| Antenna, sign-off | 0 nets | 0 | sign-off antenna |
| Antenna, stricter deck | ratio 220 | 28 markers, worst ratio 200.4, none above 220 (1,728 on commit 3258ec8) | `scripts/check_antenna_strict.sh` |
| DRC | 0 | clean | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| Static IR drop | 3% per rail | 0.296% (3.56 mV) | sign-off ir |
| Power, typical, workload | | 63.0 mW | sign-off power |
| Scan shift, four-state reset simulation | pass | pass on the final netlist | `make scan-shift xcheck` |
| Detailed routing time | | 42 minutes at 12 threads (91 before) | flow, commit 5e5b6b4 |

The ECO revision moves `req_strobe`, `res_valid` and `res_data` to the east half of the south edge and raises their budgets to 4.1 and 3.9 ns. `make eco-gds` built it from the base's final database above as a scripted round (`eco/`, `flow/eco.tcl`, scripts of commit ab47ca0), and its own sign-off configuration is `signoff/occ_eco.toml`. The figures below come from `make eco-signoff` on that build (`runs/2026-12-23-eco-revision.rst`).

| Target | Limit | ECO revision | Source |
|---|---|---|---|
| Cells added or moved | 3% of 56,337 | 27 added, 50 moved (0.14%), 1 resized, 1 removed | ECO round report, sign-off frozen |
| Frozen tree, SRAMs, feedthrough flops, logic, outline | unchanged | pass | sign-off frozen |
| req_strobe setup, slow / typ / fast | 4.1 ns budget | +0.343 / +1.467 / +2.104 ns | `eco/port_slack.tcl` on the final database |
| res_* setup, slow / typ / fast | 3.9 ns budget | +2.729 / +2.992 / +3.132 ns | same |
| clk_core setup, slow corner | 0 | -0.847 ns, a miss (2 endpoints, the base's select paths) | sign-off slack |
| Hold, routing, antenna, LVS | | pass | sign-off |
| DRC | 0 | clean | sign-off drc |
| Router markers after the round | 0 | 0, 155 nets routed, 126 kept nets changed by the router (a miss of `make eco-check-wires`) | ECO round report |

The base's `req_*` and `res_*` port entries come first in the configuration through the included limits file, so they may bind ahead of the revision's 4.1 and 3.9 ns entries. The SDC that sign-off read carries the revision's budgets, and `eco/port_slack.tcl` checks them.

## What is closed and open
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench (twelve runs, all pass, with the reload and first-request segments of `late_row` and the fabric probe after each core reset), mutants (30 of 30) and coverage in CI, constraints for `func` and `shift`, and every flow stage from synthesis to GDS with an ECO round in make. On the base revision sign-off's routing, antenna, DRC, LVS, hold, IR, clock-pin slew and clock-tree fanout checks pass, as do scan shift, the four-state reset simulation, utilization, outline, pin edges, the fabric band, clock skew and the stricter antenna deck. The ECO revision is built by script from the base's final database and passes sign-off's frozen, routing, antenna, LVS and hold checks, with its ports inside the new budgets at every corner. The hand-off views (GDS, netlists, SPEF and Liberty per corner, SDC per mode, LEF abstract) are built by `make views` and checked by `make check-views`, which passed for both revisions built from commit 5e5b6b4's base with every one of 1,116 port arcs within 10 ps (`doc/integration.rst`, `runs/2026-12-23-closure-pass.rst`). CI (`make ci`) passed on commits ab47ca0 and 2236e9d in clean worktrees with an empty HOME, in about 12.5 minutes; later commits change only documents, records and the pending list.
- Open on the base revision, each in `signoff/pending` with its figure: setup at the slow corner, -0.763 ns on 4 window-to-gather select paths, which the ECO round's Steiner estimate put at +0.065 ns before routing; slew at SRAM data inputs and capacitance on a few repair buffers; clock insertion delay 2.825 ns against 2.7 (the 100 um buffer spacing that cleared the root fanout added repeaters on the trunks); two wire-length buffers of the decision unit outside the south-east quarter.
- Open on the ECO revision: the base's setup miss (-0.847 ns on 2 endpoints), slew and capacitance, the frozen tree's insertion delay, and 126 kept nets whose wires the router changed.
- Not run: `make signoff` did not run as one command from a clean checkout. Its parts ran on the same build at commits 5e5b6b4 to 6269d88: the base's sign-off, the own checks, `make eco-gds`, `make eco-signoff` and the views of both revisions, each named in the run records. Release 1.0 is not declared, since neither revision is signed off.
- Weaknesses: the flow's per-stage hold line reads only the first path group's worst path, so hold figures come from sign-off and the ECO report. The settings key `antenna_repair_rounds` is no longer read, since antenna rounds moved to the ECO stage. An antenna round in the same session as a route sends the router well beyond the repaired nets (1,451 kept nets changed in the base round).

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building.

- `make gds` builds the base revision to its routed, ECO-repaired GDS. Placement stages run at `PLACE_CORES` (6) threads and routing stages at `ROUTE_CORES` (12); each stage reruns only when its inputs' content or its command changes.
- `make eco-gds` builds the ECO revision from the base's final database (`eco/`).
- `make views` and `make check-views` build and check one revision's hand-off views (`VIEWS_REVISION=base` or `eco`).
- `make signoff` runs the whole sign-off of the base, the project's own checks (clock targets, floorplan, scan shift, four-state reset simulation, the stricter antenna deck), the ECO revision's sign-off and checks, and both revisions' views. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.
