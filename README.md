# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`.

![Placement after the clock tree, commit 94b2f48](doc/images/placed.png)

The picture shows the placement after the clock tree (commit 94b2f48): SRAMs as outlines on the north and west edges with their read registers (blue) at the pin edges, the projection windows (orange) and gather ports (red), the loaders (green), ingest (cyan), candidate window (purple), address generators (yellow), testers (violet), the decision unit in the south-east (dark green) and the feedthrough flops at mid height in the east gap (pink).

The design is not signed off. The figures below come from commit 94b2f48 unless the table names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | signoff bench, commit 871158c |
| Result latency | 18 cycles | 16 | signoff bench, commit 871158c |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants, commit 871158c |
| Line and branch coverage | 90% | 100%, 99.6% | signoff coverage, commit 871158c |
| Logic cells | about 31,000 | 36,427 at REACH 8 (nearest in 8 to 16) | runs/2026-12-22-reach-sweep.rst |
| clk_core setup at placement | -0.376 ns | +0.419 ns | runs/2026-12-22-first-full-pass.rst, commit 94b2f48 |
| clk_core setup after the tree | | +0.302 ns | same |
| clk_core setup at global route | | -0.127 ns | same |
| Clock insertion delay, slow | 2.7 ns | 2.381 ns | scripts/check_clocks.tcl after the tree, commit 94b2f48 |
| Clock skew, slow / typ / fast | 0.6 ns | 0.739 / 0.642 / 0.584 ns | same |
| Utilization | 46% | 45.2% at global route | scripts/check_floorplan.tcl, commit 94b2f48 |
| Outline | 1.5:1 | 2316.96 x 1546.02 um core | flow/floorplan.tcl, commit 94b2f48 |
| East gap for the fabric band | 250 um | 512.5 um | same |
| Global route overflow | 0 | 0 | same |
| Detailed route markers | 0 | 10 after 20 iterations, then antenna repair | runs/2026-12-22-first-full-pass.rst |
| Sign-off netlist checks (size, structure, equiv, crossings, rtl, gatesim) | pass | pass on the global-route netlist | same |
| Scan shift, four-state reset simulation | pass | pass on the global-route netlist | same |
| Whole sign-off run, IR drop, DRC, LVS, ECO | | not run | |

## What is closed and open
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench (twelve runs, all pass), mutants and coverage, constraints for `func` and `shift`, and the flow stages from synthesis through floorplan, scan, grid, placement, clock tree, global and detailed routing, which have run. The antenna, final-view and GDS stages are written and have not run to completion. Placed setup and clock insertion delay meet their targets, and utilization after the tree is within 2 points of 46%. The own checks exist and each fails on a bad input: flow and floorplan checks (in CI), the clock-target script, the scan shift simulation and the four-state reset simulation.
- Open: no routed database has been saved yet, so the final views, GDS, the whole sign-off run and `make signoff` have not run (the last pass ended in the antenna reroute, see `runs/2026-12-22-first-full-pass.rst`). Detailed routing takes about 2 hours and leaves Metal2 markers. Clock skew misses by 0.14 ns at the slow corner. RTL freeze is not declared. The ECO revision has not started. Every miss with a figure stands in `signoff/pending`.

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building. `make gds` builds the routed design and its GDS, and `make signoff` runs the whole sign-off and the project's own checks on it.
