# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`.

![Routed layout, base revision, commit 8c2c3fa](doc/images/routed.png)

The picture is the routed GDS of the base revision built with the flow of commit 8c2c3fa (`make picture-gds`): three SRAMs (yellow) along the north edge and six in stacked pairs on the west, the logic between and below them, and the east gap with the feedthrough band. The ECO revision's GDS, with the request and result pins on the south edge, is in `doc/images/routed_eco.png`, and the placement by unit after the clock tree in `doc/images/placed.png` (commit 3fe4144).

## RTL freeze
RTL freeze is declared at commit 85c1e61, which fixes the outline: die 2337.12 x 1568.70 um, core 2316.96 x 1546.02 um (`core_size` in `flow/settings.tcl`). The RTL has not changed since. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. The frozen RTL is verified for REACH 8 to 13. At 14 to 16 a loader walks past the end of a row in 16-wide frames, and the fix changes the REACH 8 netlist, so it is not applied (`doc/verification.rst`).

## Status
The design is not signed off. The base revision was built from an empty build folder with the flow of commit 8c2c3fa (`make gds`, synthesis netlist unchanged), and its whole sign-off run (`make signoff-base SIGNOFF_ARGS=--record`, with the pending list of commit 70227c7) passed every check but one: capacitance at a single SRAM output, `u_fbuf_prev_0/u_sram/A_DOUT[17]`, 64.58 fF against the SRAM's 64 fF at the slow corner. That pin is now in `signoff/pending`, and `signoff run signoff/occ.toml --only electrical,slack` at commit c9b580b reads it as open. Every own check passes on the same build. The figures below come from that run and from the own checks beside it (`runs/2026-12-23-estimate-pass.rst`) unless the table names another.

| Target | Limit | Base revision | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | sign-off bench |
| Result latency | 18 cycles | 16 | sign-off bench |
| Mutants caught | 85%, 70% in control | 100%, 100% in control | sign-off mutants |
| Line and branch coverage | 90% | 100%, 99.6% | sign-off coverage, and in CI |
| Logic cells | about 31,000 | 40,603 after synthesis at REACH 8 (37,932 logic) | sign-off size |
| clk_core setup, slow corner | 0 | +0.262 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.033 ns worst (fast) | sign-off slack |
| Slew and capacitance | Liberty limits | slew met; capacitance 1 pin over (64.58 fF against 64), a miss | sign-off electrical |
| Clock insertion delay, slow | 2.7 ns | 2.433 ns | `scripts/check_clocks.tcl` on the final database |
| Clock skew, slow / typ / fast | 0.6 ns | 0.421 / 0.358 / 0.332 ns | same |
| Clock tree fanout and clock-pin slew | 8, 150 ps | met (142 ps) | sign-off clocks and electrical |
| Utilization | 46% | 45.77% (sign-off reads 45.98%) | `scripts/check_floorplan.tcl` on the final database |
| Outline | 1.5:1 | 2316.96 x 1546.02 um core, ratio 1.4987 | same |
| Decision unit region | south-east quarter | 1,529 cells inside, 65.0% of the quarter free | same |
| Global route overflow | 0 | 0 | flow |
| Detailed route markers | 0 | 4 after routing, 0 after the two ECO rounds | flow and sign-off routing |
| Antenna, sign-off | 0 nets | 0 | sign-off antenna |
| Antenna, stricter deck | ratio 220 | 0 markers | `scripts/check_antenna_strict.sh` |
| DRC | 0 | clean | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| Static IR drop | 3% per rail | 0.313% (3.76 mV) | sign-off ir |
| Power, typical, workload | | 60.4 mW | sign-off power |
| Scan shift, four-state reset simulation | pass | pass on the final netlist | `make scan-shift xcheck` |

The ECO revision moves `req_strobe`, `res_valid` and `res_data` to the east half of the south edge and raises their budgets to 4.1 and 3.9 ns. `make eco-gds` built it from the base's final database above as a scripted round (`eco/`, `flow/eco.tcl`), and its own sign-off configuration is `signoff/occ_eco.toml`, in which the revision's 4.1 and 3.9 ns entries are the ones applied to those ports (sign-off's effective SDC). The figures below come from `make signoff-eco SIGNOFF_ARGS=--record` at commit c9b580b on that build (`runs/2026-12-23-estimate-pass.rst`).

| Target | Limit | ECO revision | Source |
|---|---|---|---|
| Cells added or moved | 3% of 55,617 | 2 added, 50 moved (0.09%) | ECO round report, sign-off frozen and goals |
| Frozen tree, SRAMs, feedthrough flops, logic, outline | unchanged | pass | sign-off frozen |
| clk_core setup and hold | 0 | met at every corner | sign-off slack |
| req_strobe setup, slow / typ / fast | 4.1 ns budget | +0.061 ns at slow (sign-off); -0.001 / +1.271 / +1.997 ns (`eco/port_slack.tcl`) | sign-off slack, and the port script on the final database |
| res_* setup, slow / typ / fast | 3.9 ns budget | +2.791 / +3.039 / +3.161 ns | `eco/port_slack.tcl` |
| Capacitance | Liberty limits | the base's 1 pin over, a miss | sign-off electrical |
| Routing, antenna, DRC, LVS | | pass | sign-off |
| Router markers after the round | 0 | 0, 102 nets routed, 55 kept nets changed by the router (a miss of `make eco-check-wires`) | ECO round report |

## What is closed and open
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench, mutants and coverage in CI, constraints for `func` and `shift`, and every flow stage from synthesis to GDS with two ECO rounds in make. The flow's estimates now carry the capacitance that sign-off extracts (1.30 times the platform's at the slow corner), which took the routed slack from -0.839 to +0.253 ns before any ECO. The base revision meets setup, hold, slew, clock insertion, skew, the decision unit's region, antennas (both decks), DRC, LVS and IR. The ECO revision is built by script from the base's final database. The hand-off views of both revisions are built by `make views` and checked by `make check-views`, and their SPEF and Liberty views now carry sign-off's capacitance at each corner.
- Open on the base revision: one SRAM output 0.58 fF over its capacitance limit (`signoff/pending`). The ECO round's own extraction read it within the limit, and its fixes act on violators only, with no margin for SRAM pins.
- Open on the ECO revision: the base's SRAM output capacitance (sign-off read SIGNOFF FAIL on it alone, before its pending row was added), 55 kept nets whose wires the router changed, and `eco/port_slack.tcl` reading req_strobe 1 ps short at the slow corner where sign-off reads +0.061 ns. `make eco-check-wires` and `make eco-check-clocks` did not run in this pass, because a third ECO round committed during the run made their make call rebuild the base and stop; the round report gives the 55 nets, and the revision keeps the base's tree.
- Tried and withdrawn: a third ECO round that took pins within 3% of a limit (flow/eco_margin.tcl, commit 99cdef0, reverted in 1a70eae) stopped on its own check, a net with no guides after the incremental global route.
- Not run: `make signoff` did not run as one command from a clean checkout. Its three parts ran as their own make targets on one build: `make signoff-base` at commit 70227c7, then `make signoff-eco SIGNOFF_ARGS=--record` and `make views check-views VIEWS_REVISION=base` at commit c9b580b (views of both revisions: CHECK VIEWS PASS, 1,116 arcs within 10 ps), after the ECO revision's except list had been regenerated from its round (a list that can only follow the build). Release 1.0 is not declared and `signoff run --release` has not run, since neither revision is signed off.
- CI: `.ci/run` passed on commit e007eb7 in a clean worktree with an empty HOME, in about 15 minutes (`failed steps: none`, 5 passed). This commit changes only this file and the run record.
- Weaknesses: the flow's per-stage hold line reads only the first path group's worst path, so hold figures come from sign-off and the ECO report. The settings key `antenna_repair_rounds` is no longer read. The ECO rounds' router also changes the wires of nets it was not given (1,028 and 124 in the base's rounds).

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building.

- `make gds` builds the base revision to its routed, ECO-repaired GDS. Placement stages run at `PLACE_CORES` (6) threads and routing stages at `ROUTE_CORES` (12); each stage reruns only when its inputs' content or its command changes.
- `make eco-gds` builds the ECO revision from the base's final database (`eco/`).
- `make views` and `make check-views` build and check one revision's hand-off views (`VIEWS_REVISION=base` or `eco`).
- `make signoff` runs, side by side, the whole sign-off of the base, the project's own checks (clock targets, floorplan, scan shift, four-state reset simulation, the stricter antenna deck), the ECO revision's sign-off and checks, and both revisions' views. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.
