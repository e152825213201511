# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`.

![Routed layout, commit 3258ec8](doc/images/routed.png)

The picture is the routed GDS of commit 3258ec8 (`make picture-gds`): three SRAMs (yellow) along the north edge and six in stacked pairs on the west, the logic between and below them, and the east gap with the feedthrough band. The placement by unit after the clock tree, from commit 94b2f48, is in `doc/images/placed.png`.

## RTL freeze
RTL freeze is declared at commit 85c1e61, which fixes the outline: die 2337.12 x 1568.70 um, core 2316.96 x 1546.02 um (`core_size` in `flow/settings.tcl`). The RTL has not changed since. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Status
The design is not signed off. The whole sign-off run on the routed design of commit 3258ec8 ended SIGNOFF FAIL, before its misses were listed. Every miss now stands in `signoff/pending` with its figure, and the same run repeated with that list (commit 7a01681, same build) ended SIGNOFF OPEN: 23 passed, open routing, antenna, drc, lvs, slack, clocks and electrical. The figures below come from that run (`runs/2026-12-23-routed-pass.rst`) unless the table names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | sign-off bench, commit 3258ec8 |
| Result latency | 18 cycles | 16 | same |
| Mutants caught | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | sign-off mutants, commit 7a01681 |
| Line and branch coverage | 90% | 100% (679 lines), 99.6% (244 of 245 branches) | sign-off coverage, commit 7a01681, and in CI |
| Logic cells | about 31,000 | 40,603 after synthesis at REACH 8; 54,008 placed instances with the clock tree, taps and diodes | sign-off size and placement, commit 3258ec8 |
| clk_core setup, slow corner | 0 | -0.499 ns (6 endpoints) | sign-off slack, commit 3258ec8 |
| clk_core setup, typical and fast | 0 | +2.07, +2.46 ns | same |
| Hold, every corner and mode | 0 | -0.108 ns worst (1 to 11 endpoints, SRAM data-in) | same |
| Clock insertion delay, slow | 2.7 ns | 2.395 ns | scripts/check_clocks.tcl on the final database, commit 3258ec8 |
| Clock skew, slow / typ / fast | 0.6 ns | 0.544 / 0.501 / 0.474 ns | same |
| Clock tree fanout | 8 | 32 and 16 at two root buffers | sign-off electrical, commit 3258ec8 |
| Utilization | 46% | 45.21% | scripts/check_floorplan.tcl on the final database, commit 3258ec8 |
| Outline | 1.5:1 | 2316.96 x 1546.02 um core, ratio 1.4987 | same |
| East gap for the fabric band | 250 um | 512.18 um | same |
| Global route overflow | 0 | 0 | commit 3258ec8 |
| Detailed route markers | 0 | 10 after 20 iterations (5 shorts) | same |
| Antenna | 0 nets | 160 nets | sign-off antenna, commit 3258ec8 |
| DRC | 0 | 2 (M2.b) | sign-off drc, commit 3258ec8 |
| LVS | clean | 5 shorts | sign-off lvs, commit 3258ec8 |
| Static IR drop | 3% per rail | 0.294% VSS, 0.286% VDD | sign-off ir, commit 3258ec8 |
| Power, typical, workload | | 60.3 mW | sign-off power, commit 3258ec8 |
| Scan shift, four-state reset simulation | pass | pass on the routed netlist | make signoff, commit 3258ec8 |
| `make signoff` from a clean checkout | | about 2 h 12 min at 12 threads (98 min to GDS, 34 min of checks) | same |
| ECO revision | | not started | |

## What is closed and open
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench (twelve runs, all pass), mutants and coverage (in CI), constraints for `func` and `shift`, and every flow stage from synthesis to GDS, which ran from an empty build folder in 98 minutes. A whole `signoff run` in both modes has completed on the routed full-size design; lock, design, size, bench, structure, placement, grid, crossings, equiv, coverage, macros, parasitics, corners, gatesim, mutants, constrained, exceptions, sdc, power, rtl, ir and goals pass, and record against `runs/signoff.csv` in the repeated run. Clock insertion delay and skew meet their targets on the final database. The own checks exist, each fails on a bad input and each passed in `make signoff`: flow and floorplan checks, the clock-target script, the scan shift simulation and the four-state reset simulation. RTL freeze is declared (above).
- Open, each in `signoff/pending` with its figure: 5 router shorts (routing, LVS) and 2 Metal2 spacing markers (DRC); 160 nets over the antenna limit, because a router rerun after antenna repair on the routed database went back over much of the block (about 2 hours), so the antenna stage only reports; setup at the slow corner (-0.499 ns, a weak gate on a 365 fF net in `u_gather_prev_1`) and hold at SRAM data-in pins (-0.108 ns); slew and capacitance on a few tens of pins; two clock-tree root buffers over the fanout of 8; one clock pin at 174 ps slew. A scripted ECO on the routed database was tried twice and made routing worse (commit ba52a22, taken out in ff57674), so no ECO is applied; see `runs/2026-12-23-routed-pass.rst`.
- Open, not covered by sign-off: no antenna diode stands beside the SRAM pins, whose LEF has no antenna values; a stricter copy of the kit's antenna deck marks 1,728 items on the GDS (same record). One mutant survives, in the reload condition of the current field's loader (`doc/verification.rst`, Mutants): the bench has no run that makes the reload depend on rows 0 to 2 being complete. The flow's own final timing line does not read the extracted parasitics. Hand-off views (LEF abstract, Liberty per corner) are not built. The ECO revision has not started.

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building. `make gds` builds the routed design and its GDS, and `make signoff` runs the whole sign-off and the project's own checks on it; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.
