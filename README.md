# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The specification is in `doc/plan.rst` and `doc/interface.rst`.

The design is not signed off. It has been taken through detailed placement only; no layout picture is committed yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | bench workload, commit cb5b272 |
| Result latency | 18 cycles | 16 | bench workload, commit cb5b272 |
| clk_core setup at placement | -0.376 ns | -2.108 ns | runs/2026-12-22-trial.rst |
| clk_fab setup at placement | 0 ns | +1.917 ns | runs/2026-12-22-trial.rst |
| Utilization | 46% | 49.4% placed | runs/2026-12-22-trial.rst |
| Outline | 1.5:1 | 2256.00 x 1504.44 um core | runs/2026-12-22-trial.rst |
| East gap for the fabric band | 250 um | 451.6 um | runs/2026-12-22-trial.rst |
| Mutants | 26 of 30 | 23 of 30 | signoff run --only mutants |
| Clock tree, routing, IR drop, DRC, LVS, ECO | | not run | |

## What is closed and open
- Closed: specification, reference model and cases, the full RTL, the self-checking testbench (all twelve runs pass), constraints for `func` and `shift`, synthesis, floorplan, scan flop replacement, grid and placement scripts, flow checks.
- Open: setup at placement, placed utilization, mutant survivors, coverage, the REACH cell-count sweep, clock tree and everything after it, the ECO revision. Every miss stands in `signoff/pending`.

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, OpenROAD, Yosys with read_slang, Verilator, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building.
