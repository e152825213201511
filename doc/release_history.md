# Release history

Each release is named by the commit that records its sign-off. The tables below are the release tables as they stood in the README when each release was current, moved here unchanged when release 1.3 replaced them there. `make signoff-1.1` rebuilds and signs off releases 1.0.1 and 1.1, and `make signoff-1.2` release 1.2 (README, Use).

| Release | Commit | Signed off by | Layouts | Record |
|---|---|---|---|---|
| 1.0 | 351cb75 | release run of dc35e34 | `occ`, `occ_eco` | `runs/2026-12-23-release-run.rst` |
| 1.0.1 | 2ab69c9 | sign-off of c551a29 on the dc35e34 build | `occ`, `occ_eco` | `runs/2026-12-24-release-1.0.1.rst` |
| 1.1 | 97a59af | `make signoff` (now `make signoff-1.1`) from a clean clone of b28d5e0 | `occ`, `occ_eco`, `occ_150`, `occ_150_eco` | `runs/2026-12-25-clean-run.rst` |
| 1.2 | b02b867 | `make signoff` (now `make signoff-1.2`) from a clean clone of 8275a63 | `occ_fix`, `occ_eco_fix`, `occ_150_fix`, `occ_150_eco_fix` | `runs/2026-12-25-clean-run-1.2.rst` |

![Routed layout, base revision, commit dc35e34](images/routed.png)

The picture is the routed GDS of the base revision built by the release run of commit dc35e34 (`make picture-gds`): three SRAMs (yellow) along the north edge and six in stacked pairs on the west, the logic between and below them, and the east gap with the feedthrough band. The ECO revision's GDS from the same run, with the request and result pins on the south edge, is in `doc/images/routed_eco.png`, and the placement by unit after the clock tree in `doc/images/placed.png` (commit 3fe4144).

## Spare layouts of the 133 MHz part (toward release 1.3)
The reload layouts `occ_reload` and `occ_eco_reload` replaced these two spare layouts, which are their starts, as the 133 MHz part's current layouts. The tables are the README's as they stood before.

Figures of `occ_spare`, from the 133 MHz part of the clean run of 51c92a0 (`runs/2026-12-25-clean-run-1.3.rst`). The stage-by-stage build and sign-off with the spare stages and configuration of 6c7fbc0 gave the same layout and figures (`runs/2026-12-25-spare-round.rst`):

| Target | Limit | `occ_spare` (133 MHz base) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | sign-off |
| Spare clusters and cells | one cluster a tile, 21 cells | 71 clusters, 1,491 cells (census largest distance 357 to 387 um) | `make spare-census`, round reports |
| Cells added or moved | 3% (1,673) | 1,349 added in sign-off's count (spare diodes not counted), 0 moved, resized or removed | sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass (spare flops excepted from the tree count) | sign-off frozen |
| Kept wires | unchanged | 0 kept nets changed, 861 + 65 + 0 nets routed | `make spare-check-wires` |
| Fill | changed only where spares went | pass | `scripts/fill_changes.py` |
| clk_core setup, slow / typ / fast | 0 | +0.250 / +2.034 / +2.520 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.015 ns (fast, shift) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | not applicable, the base's budgets are in sign-off slack | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 142 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.433 ns, 0.421 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46% within 2 points, as the start | 46.39%, pass | `scripts/check_floorplan.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 0 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.313% (3.76 mV), 60.37 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass, free spare flops held at 0 | pass (9 chains, 71 spare flops at 0) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Own checks on bad inputs (SP1) | each fails | fail as they should | `make spare-check-cases` |
| Full 1080p picture, five frames | every result as the model | pass on the final netlist | picture on the netlist in `make spare-signoff` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | `make spare-views` |

Figures of `occ_eco_spare`, from the same clean run, and the same in the stage-by-stage build:

| Target | Limit | `occ_eco_spare` (133 MHz ECO) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | sign-off |
| Spare clusters and cells | one cluster a tile, 21 cells | 71 clusters, 1,491 cells (census largest distance 357 to 387 um) | `make spare-eco-census`, round reports |
| Cells added or moved | 3% (1,673) | 1,349 added in sign-off's count (spare diodes not counted), 0 moved, resized or removed | sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass (spare flops excepted from the tree count) | sign-off frozen |
| Kept wires | unchanged | 0 kept nets changed, 859 + 82 + 18 nets routed | `make spare-eco-check-wires` |
| Fill | changed only where spares went | pass | `scripts/fill_changes.py` |
| clk_core setup, slow / typ / fast | 0 | +0.078 / +1.326 / +2.031 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.015 ns (fast, shift) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | pass | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 142 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.433 ns, 0.421 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46% within 2 points, as the start | 46.37%, pin map pass | `scripts/check_eco_pins.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 8 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.313% (3.76 mV), 60.37 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass, free spare flops held at 0 | pass (9 chains, 71 spare flops at 0) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Full 1080p picture, five frames | every result as the model | pass on the final netlist | picture on the netlist in `make spare-eco-signoff` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | `make spare-eco-views` |

## Release 1.2: late configuration word fixed by ECO
A configuration word taken within about one request interval of the request for a frame's last position but one made both grades flag the next frame's first five results as underrun (`late_word`, `doc/verification.rst`, Known misses). The fix sets the staged rows to the frame's first rows in the loader's reload branch. It is a patch in `eco/` (`late_word.patch` for `rtl/`, `late_word_150.patch` for the grade's RTL after `grade_150/rtl.patch`) that make applies to copies of the frozen RTL, and `rtl/` and `grade_150/rtl.patch` are unchanged. Both grades' layouts are with the top, so the fix goes into each of the four released routed databases as a functional ECO (`eco/late_word.tcl`, `runs/2026-12-25-late-word-eco.rst`). The fixed layouts are `occ_fix`, `occ_eco_fix`, `occ_150_fix` and `occ_150_eco_fix`, each with its own sign-off configuration in `signoff/` and build folder under `build/`. `doc/interface.rst` gives the rule for a late word that they meet, and `doc/integration.rst` what the top takes for each.

The netlist change adds, in each of the three loaders, a reload term taken from `reload_done`'s D and Q, a trunk buffer, a buffer for each of five staged rows and a clear gate ahead of the scan mux of each of the 40 `stage_rows` flops: 141 cells, with one antenna diode from the antenna round. No start cell is moved, resized or removed, and every kept net keeps its wire. The same script serves all four databases, finding registers by name. The REACH 16 fault seen with the same case was traced to the loader's row-end test reading the next frame's width before the word (`runs/2026-12-25-late-word-trace.rst`). It needs REACH 15 or more, cannot act at REACH 8, and is listed, not fixed.

All four fixed layouts are signed off: SIGNOFF PASS for `occ_fix`, `occ_eco_fix`, `occ_150_fix` and `occ_150_eco_fix` (30 checks passed each), with every own check, the four views checks and the five-frame picture on each final netlist passing. The rounds ran at commit 1729225 on the start databases of the clean run of b28d5e0, stage by stage, and the sign-offs with `make signoff SIGNOFF_ARGS=--record` at the same commit. The two bases' parts ended in 1 h 18 min. With four sign-offs side by side the machine ran out of memory: the kernel stopped the sign-off of `occ_eco_fix`, and we stopped that of `occ_150_eco_fix`. Both ran again alone at commit e17f1b1, which changes only the layout picture script and CI, with `make fix-eco-signoff SIGNOFF_ARGS=--record` and `make grade-fix-eco-signoff SIGNOFF_ARGS=--record` (`runs/2026-12-25-late-word-eco.rst`). The figures below come from these runs. One `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 8275a63 into an empty build folder then rebuilt the four starts from synthesis, ran the rounds again and signed off all four fixed layouts in 6 h 23 min (`runs/2026-12-25-clean-run-1.2.rst`). Its start netlists match `runs/release-netlists.md5`, its fixed netlists and GDS are identical to those of the rounds at 1729225, every figure of sign-off came out the same (`runs/signoff.csv` unchanged), and every own check, views check and picture passed.

| Target | Limit | `occ_fix` (133 MHz base) | `occ_eco_fix` (133 MHz ECO) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | pass, 30 checks | sign-off |
| Equivalence with the resynthesized fix, and with the fixed RTL | proved | 7,426 of 7,426 and 7,357 of 7,357 registers | 7,426 of 7,426 and 7,357 of 7,357 registers | sign-off equiv, rtl |
| Late word rule (`doc/interface.rst`) | every case | `frames_eager_late_word` passes in the bench and in gate simulation; 128 of 128 sweep and size cases at REACH 8 and at 12 on the RTL | as the base | sign-off bench and gatesim, `make fix-sweep` |
| Twelve runs at other REACH | pass | 12 of 12 at REACH 8 and 12 | as the base | `make fix-reach-runs` |
| Mutants caught | 85%, 70% in control | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) | sign-off mutants |
| Line and branch coverage | 90% | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| Full 1080p picture, five frames | every result as the model | pass on the RTL and the final netlist | pass on the RTL and the final netlist | `make fix-picture`, picture on the netlist in `make fix-signoff` |
| Cells added or moved | 3% (1,668) | 141 added, 0 moved, resized or removed in sign-off's count, and one diode more in the round's | 141 added, 0 moved, resized or removed, and one diode | sign-off goals and frozen, round reports |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass | pass | sign-off frozen |
| Kept wires | unchanged | 0 of 53,741 and 0 of 54,294 kept nets changed (late word and antenna rounds) | 0 of 53,742 and 0 of 54,295 | `make fix-check-wires` |
| clk_core setup, slow / typ / fast | 0 | +0.240 / +2.019 / +2.520 ns | +0.058 / +1.311 / +2.020 ns (from `req_strobe`) | sign-off slack |
| Hold, every corner and mode | 0 | +0.037 ns (fast) | +0.037 ns (fast) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | not applicable, the base's budgets are in sign-off slack | `req_strobe` +0.058 / +1.311 / +2.020 ns, `res_*` +2.737 / +3.000 / +3.141 ns (slow / typ / fast), hold met | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 142 ps) | met (clock pins 142 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.433 ns, 0.421 ns | 2.433 ns, 0.421 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46%, as the start | 45.82%, pass | 45.82%, pin map pass | `scripts/check_floorplan.tcl`, `scripts/check_eco_pins.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 0 markers | 0 markers | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.313% (3.76 mV), 60.36 mW | 0.313% (3.76 mV), 60.35 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass | pass (9 chains) | pass (9 chains) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | 1,116 arcs within 10 ps | `make fix-views`, `make fix-eco-views` |

| Target | Limit | `occ_150_fix` (150 MHz base) | `occ_150_eco_fix` (150 MHz ECO) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | pass, 30 checks | sign-off |
| Equivalence with the resynthesized fix, and with the fixed RTL | proved | 7,508 of 7,508 and 7,448 of 7,448 registers | 7,508 of 7,508 and 7,448 of 7,448 registers | sign-off equiv, rtl |
| Late word rule (`doc/interface.rst`) | every case | `frames_eager_late_word` passes in the bench and in gate simulation; 128 of 128 sweep and size cases at REACH 8 and at 12 on the RTL | as the base | sign-off bench and gatesim, `make grade-fix-sweep` |
| Twelve runs at other REACH | pass | 12 of 12 at REACH 8, 12 and 16 | as the base | `make grade-fix-reach-runs` |
| Frames a second, 1920x1080 | 144 | 144.69 | 144.69 | sign-off goals |
| Mutants caught | 85%, 70% in control | 93.3% (28 of 30, survivors 11 and 25), 100% (20 of 20) | 93.3% (28 of 30, survivors 11 and 25), 100% (20 of 20) | sign-off mutants; 25 proved equivalent up to the decision unit by `make grade-fix-prove` |
| Line and branch coverage | 90% | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| Full 1080p picture, five frames | every result as the model | pass on the RTL and the final netlist | pass on the RTL and the final netlist | `make grade-fix-picture`, picture on the netlist in `make grade-fix-signoff` |
| Cells added or moved | 3% (1,617) | 141 added, 0 moved, resized or removed in sign-off's count, and one diode more in the round's | 141 added, 0 moved, resized or removed, and one diode | sign-off goals and frozen, round reports |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass | pass | sign-off frozen |
| Kept wires | unchanged | 0 of 51,784 and 0 of 52,362 kept nets changed | 0 of 51,784 and 0 of 52,362 | `make grade-fix-check-wires` |
| clk_core setup, slow / typ / fast | 0 | +0.026 / +1.452 / +2.167 ns | +0.038 / +1.452 / +1.949 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.031 ns (fast) | +0.031 ns (fast) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | not applicable, the base's budgets are in sign-off slack | `req_strobe` +1.317 / +1.725 / +1.949 ns, `res_*` +1.897 / +2.161 / +2.301 ns (slow / typ / fast), hold met | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 91 ps) | met (clock pins 91 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.456 ns, 0.420 ns | 2.456 ns, 0.420 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46%, as the start | 45.48%, pass | 45.48%, pin map pass | `scripts/check_floorplan.tcl`, `scripts/check_eco_pins.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 50 markers, 0 above a ratio of 220 | 50 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.307% (3.69 mV), 69.10 mW | 0.307% (3.69 mV), 69.09 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass | pass (9 chains) | pass (9 chains) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | 1,116 arcs within 10 ps | `make grade-fix-views`, `make grade-fix-eco-views` |

The grade's base closes at +0.026 ns, 92 ps below its start: its worst path now runs through `u_loader_cur`'s reload logic into the new reload gate, trunk, row buffer and clear gate (`runs/2026-12-25-late-word-eco.rst`). The fixed bases' layouts with the new cells marked are `doc/images/routed_fix.png` and `doc/images/routed_150_fix.png`.

## Release 1.0.1 (133 MHz)
Both revisions of both grades of releases 1.0.1 and 1.1 are signed off (SIGNOFF PASS for `occ`, `occ_eco`, `occ_150` and `occ_150_eco`). One `make signoff SIGNOFF_ARGS=--record` (now `make signoff-1.1`) from a clean clone of commit b28d5e0 into an empty build folder rebuilt both grades from synthesis to the GDS of both revisions and ran every part: both sign-offs of each grade, the own checks of each revision, the four views checks and the five-frame 1080p picture on each grade's RTL and on its two final netlists (`runs/2026-12-25-clean-run.rst`). The grade's part ran to its end in 3 h 14 min beside the release's part. The release's part was stopped while its two sign-offs were in DRC, and ran again in the same clone with every stage up to date by its input hashes, ending SIGNOFF PASS for `occ` and `occ_eco`. `runs/signoff.csv` and `signoff/occ.power.toml` came out of the run unchanged, and the four final netlists are byte-identical to those of the release run of commit dc35e34 and the grade's build of commit 78e26fa.

Release 1.0.1 keeps release 1.0's RTL, constraints, flow and ECO edits (commit 351cb75) and changed tests, checks and records only. Its layouts were first built by the release run of commit dc35e34 (`runs/2026-12-23-release-run.rst`) and signed off again at c551a29 (`runs/2026-12-24-release-1.0.1.rst`). `signoff/pending` is empty. The release's figures below were taken from the run of c551a29; the clean run of b28d5e0 gave the same sign-off figures and the same own-check figures.

| Target | Limit | Base revision | Source |
|---|---|---|---|
| Throughput | 8.0 cycles a sub-block | 8.00 | sign-off bench |
| Result latency | 18 cycles | 16 | sign-off bench |
| Mutants caught | 85%, 70% in control | 100% (30 of 30), 100% in control (20 of 20) | sign-off mutants |
| Line and branch coverage | 90% | 100%, 99.6% | sign-off coverage, and in CI |
| Full 1080p picture, five frames | every result as the model, no flag | 648,000 results, 4 centre index wraps, 8.00 cycles, latency 16, on the RTL and both final netlists | `make picture`, `make picture-netlist` (in `make signoff-1.1`) |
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

## Closed in each release
- Closed: specification and review table, reference model and cases, the full RTL at REACH 8, the self-checking testbench, mutants and coverage in CI, constraints for `func` and `shift`, every flow stage from synthesis to GDS with two ECO rounds in make, the ECO revision with its held route, and the hand-off views of both revisions (`make views`, `make check-views`: 1,116 arcs within 10 ps at each corner). Both revisions are signed off (SIGNOFF PASS).
- Closed in 1.0.1: the full 1080p picture through the RTL and both final netlists (`doc/verification.rst`, Full picture), a bad first configuration word after a core reset (`bad_config`) and a request in the cycle in which `rst_core_n` falls (`reset_core`), the cause of the port script's 26 ps at `req_strobe` (it read the SDC before the SPEF, so `at_mean_arrival` chose its reference register on unloaded wires, now fixed), the cell that sign-off's frozen count leaves out (the antenna diode, `runs/2026-12-23-release-run.rst`), and the stage budgets of the two deepest clk_core paths (`doc/plan.rst`, Deepest paths, from `make deep-paths` on the dc35e34 release build, `runs/2026-12-24-deep-paths.rst`). Those two paths already close on the routed database before the ECO rounds, and the negative slack at global route comes from its estimate.
- Releases are named by commit, and no claim here rests on a tag. Release 1.0 is commit 351cb75, which records the release run of dc35e34. Release 1.0.1 is commit 2ab69c9, which records the run of c551a29. On the release build, `signoff run signoff/occ.toml --release` and `signoff run signoff/occ_eco.toml --release`, each with its own `--out`, ended SIGNOFF PASS at c551a29 (30 and 31 checks passed, the comparison with `runs/signoff.csv` included), as they had at 1.0. In release mode sign-off's DRC runs without the kit's extra rules, which it leaves out of a release of over 10,000 cells (its note). Release 1.1 is commit 97a59af, which records the clean run of b28d5e0 with both grades signed off. Commit b77042d had first recorded the grade's sign-off on its stage-by-stage build.
- Closed in 1.1: the 150 MHz grade in both revisions (SIGNOFF PASS for `occ_150` and `occ_150_eco`, above), one `make signoff` of every part from a clean clone (commit b28d5e0, `runs/2026-12-25-clean-run.rst`), formal proofs for the grade's mutant survivors 11 (proved) and 25 (two of three steps) in `grade_150/prove` (`make grade-prove`, in CI, `runs/2026-12-24-mutant-proofs.rst`), the census of the release at 6.666 ns (`runs/2026-12-24-census-150.rst`), the grade's RTL with the loader fix for REACH 14 to 16, the review rows SG1 to SG5 (`doc/design_review.rst`), the port budget check of each revision SDC (`eco/port_budgets.tcl`), a per-stage hold line over every path group, a cause for every net that an ECO round's router changed, and build folders named by commit in the records.
- Closed in 1.2: the late word fix in both grades, as a patch in `eco/` that make applies to copies of the frozen RTL, and as a functional ECO on each of the four released routed databases (above, `runs/2026-12-25-late-word-eco.rst`), with the start netlists checked against `runs/release-netlists.md5`. The fixed RTL of each grade passes the locked bench, `late_word` (in the fixed parts' bench as the second segment of `frames_eager_late_word`, since sign-off takes twelve runs at most), the offset sweep and 88 size variants at REACH 8 and 12 (`model/late_word_cases.py`, 128 cases at each REACH in `tests/cases`), the twelve runs at REACH 8 and 12 (and 16 on the grade), the five-frame picture, mutants and coverage (`doc/verification.rst`, Fixed parts). `doc/interface.rst` states what a late word does as a rule for verification. The REACH 16 fault of the same case is traced to its cause (`runs/2026-12-25-late-word-trace.rst`), and the grade's lone read registers on the clock tree to theirs (`runs/2026-12-25-grade-tree-finding.rst`). One `make signoff` from a clean clone of commit 8275a63 signed off all four fixed layouts with every own check (`runs/2026-12-25-clean-run-1.2.rst`).
- CI: `.ci/run` passed on commit e17f1b1 in a clean worktree with an empty HOME (`failed steps: none`, 18 passed) in 943 s, beside two of the fixed layouts' sign-offs. It passed again on commit c64ce85, which names release 1.2, in 658 s with nothing else running. It runs the release's six steps, the grade's lane (RTL, proofs, function with mutants, flow through global placement with early sign-off), the port budgets, the `late_word` known miss of both releases, and the fixed parts' lane: their patched RTL, the late word cases against their generator at REACH 8 and 12, the function sign-off with bench, mutants and coverage of `occ_fix` and `occ_150_fix`, and `--early` sign-off of both on the start databases that CI places. The sweeps, the runs at other REACH values and the pictures of the fixed RTL run in `make signoff` (`make fix-sweep fix-reach-runs fix-picture` and their `grade-` forms), not in CI. No step of releases 1.0.1 and 1.1 left CI. The commits after e17f1b1 change only records, documents and comments, and the order of the two sign-offs in a grade's part of `make signoff` (commit efc2ca7, on which CI passed again: 18 passed, 0 failed, 725 s). Commit 1676994 adds the proofs of mutant 25 of the fixed grade as the last step of the grade's lane (`grade_150_fix_prove`), and CI passed on it with 19 passed and 0 failed in 1,301 s, beside the layout stages of the clean run (the new step took 333 s, the flow step 930 s against 516 s alone).
