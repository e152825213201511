# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`. The block comes in two grades with the same ports, pins, outline, budgets and latency: release 1.0.1 at 133 MHz (7.518 ns), and a 150 MHz grade (6.666 ns, 144.7 frames a second) whose RTL is the frozen RTL with `grade_150/rtl.patch` applied (`doc/plan.rst`, Speed grade at 150 MHz). Release 1.1 is commit 97a59af, and the commits after it change only records and documents. It adds the grade, leaves release 1.0.1 as it was, and is signed off by one `make signoff SIGNOFF_ARGS=--record` of every part from a clean clone of commit b28d5e0 (`runs/2026-12-25-clean-run.rst`).

![Routed layout, base revision, commit dc35e34](doc/images/routed.png)

The picture is the routed GDS of the base revision built by the release run of commit dc35e34 (`make picture-gds`): three SRAMs (yellow) along the north edge and six in stacked pairs on the west, the logic between and below them, and the east gap with the feedthrough band. The ECO revision's GDS from the same run, with the request and result pins on the south edge, is in `doc/images/routed_eco.png`, and the placement by unit after the clock tree in `doc/images/placed.png` (commit 3fe4144).

## RTL freeze
The 150 MHz grade's RTL freeze is declared at commit 8ea9693, the last change of `grade_150/rtl.patch` (`runs/2026-12-24-grade-150-rtl.rst`). It also fixes the loader at REACH 14 to 16, and the twelve runs pass on it at REACH 8, 12 and 16. The release's RTL freeze is declared at commit 85c1e61, which fixes the outline: die 2337.12 x 1568.70 um, core 2316.96 x 1546.02 um (`core_size` in `flow/settings.tcl`). The RTL has not changed since. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. The release's RTL is verified for REACH 8 to 13. At 14 to 16 a loader walks past the end of a row in 16-wide frames, and the fix changes the REACH 8 netlist, so it is applied only in the grade (`doc/verification.rst`).

## Status
Both revisions of both grades are signed off (SIGNOFF PASS for `occ`, `occ_eco`, `occ_150` and `occ_150_eco`). One `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit b28d5e0 into an empty build folder rebuilt both grades from synthesis to the GDS of both revisions and ran every part: both sign-offs of each grade, the own checks of each revision, the four views checks and the five-frame 1080p picture on each grade's RTL and on its two final netlists (`runs/2026-12-25-clean-run.rst`). The grade's part ran to its end in 3 h 14 min beside the release's part. The release's part was stopped while its two sign-offs were in DRC, and ran again in the same clone with every stage up to date by its input hashes, ending SIGNOFF PASS for `occ` and `occ_eco`. `runs/signoff.csv` and `signoff/occ.power.toml` came out of the run unchanged, and the four final netlists are byte-identical to those of the release run of commit dc35e34 and the grade's build of commit 78e26fa.

Release 1.0.1 keeps release 1.0's RTL, constraints, flow and ECO edits (commit 351cb75) and changed tests, checks and records only. Its layouts were first built by the release run of commit dc35e34 (`runs/2026-12-23-release-run.rst`) and signed off again at c551a29 (`runs/2026-12-24-release-1.0.1.rst`). `signoff/pending` is empty. The release's figures below were taken from the run of c551a29; the clean run of b28d5e0 gave the same sign-off figures and the same own-check figures.

| Target | Limit | Base revision | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | sign-off bench |
| Result latency | 18 cycles | 16 | sign-off bench |
| Mutants caught | 85%, 70% in control | 100% (30 of 30), 100% in control (20 of 20) | sign-off mutants |
| Line and branch coverage | 90% | 100%, 99.6% | sign-off coverage, and in CI |
| Full 1080p picture, five frames | every result as the model, no flag | 648,000 results, 4 centre index wraps, 8.00 cycles, latency 16, on the RTL and both final netlists | `make picture`, `make picture-netlist` (in make signoff) |
| Logic cells | about 31,000 | 40,603 after synthesis at REACH 8 (37,932 logic) | sign-off size |
| clk_core setup, slow corner | 0 | +0.240 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.037 ns worst (fast) | sign-off slack |
| Slew and capacitance | Liberty limits | met, the SRAM pins included (worst SRAM output 54 fF against 64) | sign-off electrical |
| Clock insertion delay, slow | 2.7 ns | 2.433 ns | `scripts/check_clocks.tcl` on the final database |
| Clock skew, slow / typ / fast | 0.6 ns | 0.421 / 0.358 / 0.332 ns | same |
| Clock tree fanout and clock-pin slew | 8, 150 ps | met (142 ps) | sign-off clocks and electrical |
| Utilization | 46% | 45.77% | `scripts/check_floorplan.tcl` on the final database |
| Outline | 1.5:1 | 2316.96 x 1546.02 um core, ratio 1.4987 | same |
| Decision unit region | south-east quarter | 1,529 cells inside, 65.0% of the quarter free | same |
| Global route overflow | 0 | 0 | flow |
| Detailed route markers | 0 | 4 after routing, 0 after the two ECO rounds | flow and sign-off routing |
| Antenna, sign-off | 0 nets | 0 | sign-off antenna |
| Antenna, stricter deck | ratio 220 | 0 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| DRC | 0 | clean (862 rules) | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| Static IR drop | 3% per rail | 0.313% (3.76 mV, VSS) | sign-off ir |
| Power, typical, workload | | 60.4 mW | sign-off power |
| Scan shift, four-state reset simulation | pass | pass on the final netlist (9 chains, 7,424 flops) | `make scan-shift xcheck` |

The ECO revision moves `req_strobe`, `res_valid` and `res_data` to the east half of the south edge and raises their budgets to 4.1 and 3.9 ns. It is built by script from the base's final database (`eco/`, `flow/eco.tcl`), and its own sign-off configuration is `signoff/occ_eco.toml`, in which the revision's 4.1 and 3.9 ns entries are the ones applied to those ports (sign-off reads the worst setup path from `req_strobe` at +0.058 ns against the 4.1 ns budget). Its figures come from the same run.

| Target | Limit | ECO revision | Source |
|---|---|---|---|
| Cells added or moved | 3% of 55,629 (1,668) | 51 (1 added, 50 moved) in sign-off's count, 2 added and 50 moved in the round's, whose antenna diode sign-off does not count | sign-off frozen and goals, ECO round report |
| Frozen tree, SRAMs, feedthrough flops, logic, outline | unchanged | pass | sign-off frozen |
| Kept wires | unchanged | 0 of 54,004 kept nets changed, 152 nets routed | `make eco-check-wires` |
| clk_core setup and hold | 0 | setup +0.058 ns (slow), hold +0.037 ns (fast) | sign-off slack |
| req_strobe setup, slow / typ / fast | 4.1 ns budget | +0.058 / +1.311 / +2.018 ns | sign-off slack, and `make eco-port-slack` to the last digit |
| res_* setup, slow / typ / fast | 3.9 ns budget | +2.735 / +2.999 / +3.141 ns | `make eco-port-slack` |
| Pin map | east half of the south edge, in order | pass | `make eco-check-pins` |
| Utilization | 46% | 45.78% | `make eco-check-pins` |
| Clock insertion and skew | 2.7 ns, 0.6 ns | 2.433 ns, 0.421 ns (slow) | `make eco-check-clocks` |
| Slew, capacitance, routing, antenna, DRC, LVS, IR | | pass | sign-off |
| Scan shift, four-state reset simulation | pass | pass on the revision's netlist | `make eco-scan-shift eco-xcheck` |

## 150 MHz grade (release 1.1)
The grade's base and ECO revisions are signed off at 6.666 ns. Its RTL freeze is commit 8ea9693. Its layouts were first built with the flow of commit 78e26fa, stage by stage with restarts at the ECO rounds (`runs/2026-12-24-grade-150-build.rst`), and then by the grade's part of the clean run of commit b28d5e0 (`make signoff-150`, `runs/2026-12-25-clean-run.rst`) from an empty build folder in one go: 1 h 49 min of stage time for the base, 7 min for the ECO revision and 3 h 14 min for the whole part, beside the release's part. Both builds gave byte-identical final netlists and equal GDS. The figures below come from the clean run of b28d5e0 (SIGNOFF PASS, 28 and 29 checks passed), which gave the same figures as the runs at 78e26fa and 257f5e6, unless the table names another source.

The grade's routed layouts are in `doc/images/routed_150.png` and `doc/images/routed_150_eco.png` (flow of commit 78e26fa, `make picture-gds GRADE=150`).

| Target | Limit | 150 MHz base | Source |
|---|---|---|---|
| Frames a second, 1920x1080 | 144 | 144.69 | sign-off goals |
| Throughput, latency | 8 cycles, 16 cycles (interface) | 8.00, 16 | sign-off bench |
| Mutants caught | 85%, 70% in control | 93.3% (28 of 30), 100% (20 of 20) | sign-off mutants (two survivors: 11 proved to change no issued read, 25 proved in two of three steps, `runs/2026-12-24-mutant-proofs.rst`) |
| Line and branch coverage | 90% | 100%, 99.6% | sign-off coverage |
| Full 1080p picture, five frames | every result as the model | pass on the RTL and on both final netlists, 4 centre index wraps, latency 16 | `make grade-picture`, `make picture-netlist GRADE=150` |
| Logic cells | about 31,000 | 38,905 after synthesis (36,485 logic) | sign-off size |
| clk_core setup, slow corner | 0 | +0.118 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.031 ns (fast) | sign-off slack |
| Slew, capacitance, fanout | Liberty limits | met | sign-off electrical |
| Clock insertion delay, slow | 2.7 ns | 2.456 ns | `scripts/check_clocks.tcl` |
| Clock skew, slow / typ / fast | 0.6 ns | 0.420 / 0.368 / 0.345 ns | same |
| Clock-pin slew, typical | 150 ps | met (sign-off figure 91 ps) | sign-off clocks |
| Utilization | 46% | 45.44% | `scripts/check_floorplan.tcl` |
| Outline, pins, keep-outs, chains, layers | as the release | pass | same |
| Detailed route markers, DRC, LVS, antenna | 0, clean | 0, clean, clean, 0 | flow and sign-off |
| Antenna, stricter deck | ratio 220 | 50 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop | 3% per rail | 0.307% (3.69 mV) | sign-off ir |
| Power, typical, workload | | 69.1 mW | sign-off power |
| Scan shift, four-state reset simulation | pass | pass (9 chains, 7,506 flops) | `make scan-shift xcheck GRADE=150` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | `make check-views GRADE=150` |

The grade's ECO revision moves `req_strobe`, `res_valid` and `res_data` to the east half of the south edge under the 4.1 and 3.9 ns budgets, by the `eco/` scripts on the grade's own final database. Its round and final stage read the SPEF before the revision's own SDC, as sign-off does.

| Target | Limit | 150 MHz ECO revision | Source |
|---|---|---|---|
| Cells added or moved | 3% of 53,900 (1,617) | 50 moved, 0 added | sign-off frozen and goals |
| Frozen tree, SRAMs, feedthrough flops, logic, outline | unchanged | pass | sign-off frozen |
| Kept wires | unchanged | 0 of 52,057 kept nets changed, 166 nets routed | `make eco-check-wires GRADE=150` |
| clk_core setup and hold | 0 | +0.118 ns (slow), +0.031 ns (fast) | sign-off slack |
| req_strobe setup / hold, slow, typ, fast | 4.1 ns budget, 0.0 ns minimum | +1.319 / +0.448, +1.726 / +0.256, +1.950 / +0.138 ns | `make eco-port-slack GRADE=150` |
| res_* setup / hold, slow, typ, fast | 3.9 ns budget | +1.895 / +0.340, +2.160 / +0.191, +2.300 / +0.116 ns | same |
| Revision SDC budgets | 4.1 ns in, 3.9 ns out | pass (fails on a 3.4 ns copy) | `make eco-port-budgets GRADE=150` |
| Pin map, utilization | south edge, east half; 46% | pass, 45.44% | `make eco-check-pins GRADE=150` |
| Clock insertion and skew | 2.7 ns, 0.6 ns | 2.456 ns, 0.420 ns (slow) | `make eco-check-clocks GRADE=150` |
| Slew, capacitance, routing, antenna, DRC, LVS, IR | | pass | sign-off |
| Scan shift, four-state reset simulation | pass | pass | `make eco-scan-shift eco-xcheck GRADE=150` |

In the release the request path closed at +0.058 ns at 7.518 ns in the ECO revision. The grade's port register (`u_seq/request`) takes it to +1.319 ns at 6.666 ns.

## What is closed and open
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench, mutants and coverage in CI, constraints for `func` and `shift`, every flow stage from synthesis to GDS with two ECO rounds in make, the ECO revision with its held route, and the hand-off views of both revisions (`make views`, `make check-views`: 1,116 arcs within 10 ps at each corner). Both revisions are signed off (SIGNOFF PASS).
- Closed in 1.0.1: the full 1080p picture through the RTL and both final netlists (`doc/verification.rst`, Full picture), a bad first configuration word after a core reset (`bad_config`) and a request in the cycle in which `rst_core_n` falls (`reset_core`), the cause of the port script's 26 ps at `req_strobe` (it read the SDC before the SPEF, so `at_mean_arrival` chose its reference register on unloaded wires, now fixed), the cell that sign-off's frozen count leaves out (the antenna diode, `runs/2026-12-23-release-run.rst`), and the stage budgets of the two deepest clk_core paths (`doc/plan.rst`, Deepest paths, from `make deep-paths` on the dc35e34 release build, `runs/2026-12-24-deep-paths.rst`). Those two paths already close on the routed database before the ECO rounds, and the negative slack at global route comes from its estimate.
- Releases are named by commit, and no claim here rests on a tag. Release 1.0 is commit 351cb75, which records the release run of dc35e34. Release 1.0.1 is commit 2ab69c9, which records the run of c551a29. On the release build, `signoff run signoff/occ.toml --release` and `signoff run signoff/occ_eco.toml --release`, each with its own `--out`, ended SIGNOFF PASS at c551a29 (30 and 31 checks passed, the comparison with `runs/signoff.csv` included), as they had at 1.0. In release mode sign-off's DRC runs without the kit's extra rules, which it leaves out of a release of over 10,000 cells (its note). Release 1.1 is commit 97a59af, which records the clean run of b28d5e0 with both grades signed off. Commit b77042d had first recorded the grade's sign-off on its stage-by-stage build.
- Closed in 1.1: the 150 MHz grade in both revisions (SIGNOFF PASS for `occ_150` and `occ_150_eco`, above), one `make signoff` of every part from a clean clone (commit b28d5e0, `runs/2026-12-25-clean-run.rst`), formal proofs for the grade's mutant survivors 11 (proved) and 25 (two of three steps) in `grade_150/prove` (`make grade-prove`, in CI, `runs/2026-12-24-mutant-proofs.rst`), the census of the release at 6.666 ns (`runs/2026-12-24-census-150.rst`), the grade's RTL with the loader fix for REACH 14 to 16, the review rows SG1 to SG5 (`doc/design_review.rst`), the port budget check of each revision SDC (`eco/port_budgets.tcl`), a per-stage hold line over every path group, a cause for every net that an ECO round's router changed, and build folders named by commit in the records.
- Open: nothing in `signoff/pending`. REACH 14 to 16 remain a limit of the release's RTL. A known miss in both grades: when a frame's configuration word is taken within about one request interval of the request for the frame's last position but one, the block flags the next frame's first five results as underrun though they must not be flagged. The case `late_word` shows it (`make late-word`, `make grade-late-word`, both failing, and CI's `late_word` step, which passes only while exactly those five results are flagged), and it is not in the sign-off bench list (`doc/verification.rst`, Known misses). No result played at REACH 8 or 12 was wrong without a flag. A reload that also resets the staged rows, tried on copies of the grade's RTL, passes the case, a sweep of the word's time and 88 variants with size changes, and leaves the twelve runs, the picture and the mutant verdicts unchanged (`runs/2026-12-24-mutant-proofs.rst`, `runs/2026-12-25-late-word-fix.rst`). It is not taken, because it would need a new build and sign-off of the grade and has had no timing run. At REACH 16 a late word before a 16-block-wide frame makes both the grade's RTL and the fixed copy give 218 results of zero without a flag. The built grade is REACH 8, so this limits the grade's RTL at REACH 16, where the twelve runs pass.
- CI: `.ci/run` passed on the tree of commit fb81b5a (release 1.1 with its README) in a clean worktree with an empty HOME (`failed steps: none`, 12 passed: the release's six steps, the grade's lane of RTL, proofs, function with mutants and flow through global placement with early sign-off, the port budgets and the `late_word` known miss) in 1046 s, and on ffc1c9b in 978 s. The commits after fb81b5a change only records and documents.
- Weaknesses: the netlist pictures run with zero delay, in two states, and with the kit's `ihp_dff_r` table replaced in the run copy by a nonblocking block that Icarus checks against it, because the table raced on the clock buffers and ran at about 140 cycles a second. The release's ECO rounds still read the SDC before the SPEF, and its ECO revision's final stage still times against the base's SDC, because the other order changes what those rounds repair; the grade's rounds and final stage use sign-off's order and SDC. The base's ECO rounds do not hold wires: in the grade their router changed 746 and 101 nets that it was not given, each named with a cause in the round's nets report (the release's rounds changed 1,072 and 214). The four-state reset simulation leaves `scan_out` unknown in `func` mode and does not check it. No result of the picture carries the label 11, which comes only with an error flag. In the grade two of 30 mutants survive. Mutant 11 is proved to change no issued read, and the step from no issue to no result was read from the RTL, not proved. For mutant 25 two of three steps are proved, and the third does not hold in every case (the late word above), where the mutant gives the same results as the RTL. The grade's second ECO round buffers weak gates that the first round's `repair_timing` could not fix, and its own `repair_timing` buffering stopped with RSZ-0074, so that round repairs setup by sizing alone.

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building.

- `make gds` builds the base revision to its routed, ECO-repaired GDS. Placement stages run at `PLACE_CORES` (6) threads and routing stages at `ROUTE_CORES` (12); each stage reruns only when its inputs' content or its command changes.
- `make eco-gds` builds the ECO revision from the base's final database (`eco/`).
- `make views` and `make check-views` build and check one revision's hand-off views (`VIEWS_REVISION=base` or `eco`).
- `make picture` plays five 1920x1080 frames from the generator's fixed seed through the testbench on the RTL (about 2.5 minutes), and `make picture-netlist NETLIST=FILE` on a netlist with the kit's cell and SRAM models (about 10 minutes). `PICTURE_FRAMES=1` gives one frame.
- `make deep-paths` reports the stage budgets of the two deepest clk_core paths from a build's databases.
- `make signoff` runs, side by side, the whole sign-off of the base, the project's own checks (clock targets, floorplan, scan shift, four-state reset simulation, the stricter antenna deck), the ECO revision's sign-off and checks, both revisions' views, and the picture on the RTL and on each final netlist. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.
- `make picture-placed` and `make picture-gds` draw the layout pictures.
- `GRADE=150` on any of these targets works on the 150 MHz grade in `build/occ_150` and `build/occ_150_eco`, and `make grade-TARGET` does the same after `make grade-rtl`, which applies `grade_150/rtl.patch` to a copy of `rtl/`. `make signoff` runs the release's part (`make signoff-part`) and the grade's (`make signoff-150`) side by side, with each part's log and its start and end times in `build/signoff/logs/part_occ.log` and `part_occ_150.log`; each part also runs alone. From a clean checkout the whole run took about 4 h 20 min, set by the release's part, and the grade's part 3 h 14 min beside it (`runs/2026-12-25-clean-run.rst`).
- `make census` lists every clk_core endpoint near the limit at 7.518 and 6.666 ns with the decomposition of each register pair's worst path.
