# polmont-occ: occlusion classifier

The occlusion classifier labels every 4x4 sub-block of an interpolated 1080p picture as foreground, covered or uncovered background for a 120 Hz frame-rate converter. It sits between the vector DMA and the interpolator, in IHP SG13G2 at 133 MHz, with nine RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs holding five-row windows of three motion fields. The window reach is 8 block columns each side (REACH 8). The specification is in `doc/plan.rst` and `doc/interface.rst`. The block comes in two grades with the same ports, pins, outline, budgets and latency: 133 MHz (7.518 ns) and 150 MHz (6.666 ns, 144.7 frames a second), whose RTL is the frozen RTL with `grade_150/rtl.patch` applied (`doc/plan.rst`, Speed grade at 150 MHz). Each grade has a base revision and an ECO revision whose request and result pins sit on the east half of the south edge.

## Status
The newest layouts of both grades are the reload layouts `occ_reload`, `occ_eco_reload`, `occ_150_reload` and `occ_150_eco_reload`: the spare layouts with the loader fix for a reload between two sub-blocks of continuous traffic, made as a metal-only change of 72 spare cells and one to three spare diodes each (`runs/2026-12-26-reload-layouts.rst`). The reload RTL's count now resets to 0, as the spare flops do, so every counter flop pairs with a register of the RTL.

All four reload layouts are signed off. `make signoff-reload-part SIGNOFF_ARGS=--record` at commit ecaca06 gives SIGNOFF PASS for `occ_reload` and `occ_eco_reload`. For the grade, `make GRADE=150 signoff-reload-part SIGNOFF_ARGS=--record` at commit 28293db gives SIGNOFF PASS for `occ_150_reload`, and `make GRADE=150 reload-eco-signoff SIGNOFF_ARGS=--record` at commit 14ac182 gives SIGNOFF PASS for `occ_150_eco_reload`. Each passes 30 checks, `equiv` and `rtl` with every register proved, and its own checks, views and pictures pass. The grade's change also moves the 500 um branch of write data bit 26 (`net9768`) behind the buf_8 beside its driver, since the new wires had taken `u_fbuf_cur_0/u_sram/A_DIN[26]` 1 ps over the SRAM's slew limit, and its ECO revision leaves the spares of cluster `x05y06` out, since their tie net extracted in two pieces (`runs/2026-12-26-grade-reload-slew.rst`).

All four were built on this machine from the spare layouts of its stage-by-stage build of 2026-12-26 (`runs/2026-12-26-reload-fix.rst`, Build), whose start and fixed netlists match release 1.2's checksums. The 133 MHz rounds' first sessions ran at 56e4ea1 and their second sessions and final stages at ecaca06. The grade's base round ran whole at 28293db, and its ECO revision's at 14ac182. Rebuilt at 14ac182 in folders of their own, the 133 MHz base and ECO revision and the grade's base gave the same databases, DEF and netlist byte for byte, and SPEF equal but for its date line. The grade's spare tables below come from the stage-by-stage build of 6c7fbc0 on the previous machine.

Release 1.3 is not named yet. It is to be the four reload layouts, signed off by the two parts of `make signoff` (`make signoff-reload-part` and `make grade-signoff-reload-part`), each from a clean clone of one commit. That clean run has not been made.

The last named release is 1.2 (commit b02b867), with the four fixed layouts. The history of releases 1.0 to 1.2 and the tables of the 133 MHz spare layouts are in `doc/release_history.md`.

Closed toward 1.3:
- Spare cells in all four fixed layouts by one script for all four databases (`eco/spare.tcl`, SP1), with the census of the spares (`scripts/spare_census.tcl`, failing cases in CI) and the fill check.
- Own checks that accept free spares and still fail on a functional flop taken off its chain or a used spare off every chain (`tests/cases/spare_checks`).
- The metal-only procedure with its change-file parser (failing cases in CI) and round stops (SP2, SP3), and its dry run (SP5).
- The review rows SP1 to SP5 (`doc/design_review.rst`) and the integration notes for spare layouts and metal-only fixes (`doc/integration.rst`).
- The reload fix: `eco/reload.patch` and `eco/reload_150.patch` make the reload at a frame start wait for more than 16 idle cycles in a row, with a count that resets to 0. The case `frames_no_pause` fails on every earlier RTL of both grades with exactly frame 1 positions 1 to 8 flagged and passes on the reload RTL (`make reload-no-pause`, CI step `no_pause`), and the reload design files play it with two variants in `late_row_no_pause`. The reload RTL's function sign-off, sweeps, runs at other REACH and picture pass on both grades, and the logs of its runs equal those of the count that reset to 16 (`doc/verification.rst`, Reload parts).
- The fix as a metal-only change in the spare layouts of both grades, generated and checked against the patch's counter in all 32 states (`eco/reload_change.py`, CI step `reload_change_cases`). The rounds route again every held wire over a taken spare, take spare diodes after their route and route those in a second session with every net whose extracted network is in pieces (`eco/spef_pieces.py`, CI step `spef_pieces_cases`). The second session must leave no marker, no antenna violation, no changed cell and no net in pieces. The change files can move a load onto an existing net (`rewire`), which the grade's change does for data bit 26.
- The reload layouts of both grades are signed off (Status).
- CI's flow step fails on every unlisted failure of a check, hyphenated names, failures without a FAIL line and checks that stop before their own summary line included (`scripts/listed_misses.py`, step `listed_misses_cases`). The grade's patched RTL is made before CI's lanes start, since two lanes made it at once.
- The interface gives the outcomes of a request with the first configuration word, of a request without a position for the spacing rule and of a missing word, and the test-mode transfers (`doc/interface.rst`).

Open now:
- The clean run of both parts of `make signoff` for the reload layouts, which names release 1.3, and its measured time.
- The dry run's targets (`eco/metal.mk`) keep the round's own antenna rounds, do not stop on router markers that the round leaves and have no step for nets in pieces. They were not run again with the reload rounds' changes to the procedure.
- Why the extractor leaves part of `spare_x05y06_low` apart in the grade's ECO revision was not traced. LVS finds the wire whole. A tie net wired in the same way in a later round stops its build after the second session, and its cluster must then be left out in the same way (`METAL_SPARE_AVOID`).
- In the reload rounds the counter flops copy registers up to 351 um from their loader, since the reset nets inside the loaders are full, and spares up to 372 um from the centre of their pins are taken. The hand-made mutants of the counter that survive (reset value 16 or 15, a count of 8 in one projection loader alone) cannot be told apart by any request pattern inside the bounds (`doc/verification.rst`, Reload parts).
- The grade's fixed and spare layouts have 0.6 ps of slew to spare at `u_fbuf_cur_0/u_sram/A_DIN[26]` (0.5946 against 0.5952 ns) since release 1.2. In the grade's reload layouts the worst SRAM input slew is 0.5702 ns (`u_fbuf_cur_0/u_sram/A_DIN[19]`), and the grade's rounds still leave out the chain place whose net first took bit 26 over (`METAL_CHAIN_AVOID` in `eco/reload.mk`).
- In the 133 MHz spare and reload layouts the worst hold is +0.015 ns (fast corner, `shift`), from +0.037 ns in the fixed layouts, because the capture clock of the `clk_core_regs` tree arrives 33 ps later. The trunk's wire did not change, but 19 nets routed again by the spare round now run on the tracks beside it at the default spacing, where its non-default rule asks for double spacing, and add 82 fF of coupling. The held route gives kept clock wires to the router without their rule. The trace is in `runs/2026-12-25-clean-run-1.3.rst`, and what a metal-only fix must watch meanwhile in `doc/integration.rst` (Clock wires). The held route is not changed in this release (review row SP6). The 150 MHz spare layouts show the same rise on their trunk (155 to 207 fF) while their worst hold rose, and neither that nor other paths through the launch and capture trees were traced. The reload rounds route 79 to 85 more nets again over the spares that they take. In the 133 MHz reload layouts the trunk's capacitance rose by 0.2 fF, but in the grade's by 10.7 and 11.8 fF (coupling +16.5 and +17.3 fF), and the grade's worst hold fell from +0.042 to +0.036 and +0.037 ns. Which rerouted nets took the tracks beside the trunk was not traced, and the own checks compare the trunk alone.
- The census's largest distance from a cell to a free spare is 357 to 387 um, set by the port buffers in the south-east corner under the fabric band, where no spare may go.
- The dry run `occ_150_eco_metal` is signed off stage by stage only, on the previous machine, and was not built here.
- The dry run met no real antenna violation, does not change a net's layer, and made no attempt on a worst path.
- Nothing is in `signoff/pending`. On the fixed grade mutant 25 is proved equivalent up to the decision unit (`make grade-fix-prove`, `eco/prove`, in CI, run of 1676994 in `runs/2026-12-25-mutant-25-fixed.rst`): every candidate read that it changes at block row 0 gives the same pair or meets an invalid slot 2 that a partner pair of the same sub-block also reads. That a pair with underrun gives the flagged word, and equal pairs equal results, was read from the decision unit's RTL, not proved, and the proofs' assumptions of each other were written by hand (`doc/verification.rst`, Mutant 25 of the fixed grade). Sign-off's mutant run still counts it as a survivor. At REACH 15 and 16 a late word can still give wrong results without a flag, because the loader's row-end test reads the next frame's width before the word writes it. The cause cannot act at REACH 8 to 14, and the layouts are REACH 8. REACH 14 to 16 remain a limit of the release's RTL. `late_word` stays a known miss of releases 1.0.1 and 1.1 (`make late-word`, `make grade-late-word`, both failing, and CI's `late_word` step, which passes only while exactly frame 2 positions 0 to 4 are flagged). The tree-stage change proposed for the grade's lone registers is not made, and the grade's released build is unchanged.
- Weaknesses: the netlist pictures run with zero delay, in two states, and with the kit's `ihp_dff_r` table replaced in the run copy by a nonblocking block that Icarus checks against it, because the table raced on the clock buffers and ran at about 140 cycles a second. The release's ECO rounds still read the SDC before the SPEF, and its ECO revision's final stage still times against the base's SDC, because the other order changes what those rounds repair; the grade's rounds and final stage use sign-off's order and SDC. The base's ECO rounds do not hold wires: in the grade their router changed 746 and 101 nets that it was not given, each named with a cause in the round's nets report (the release's rounds changed 1,072 and 214). The four-state reset simulation leaves `scan_out` unknown in `func` mode and does not check it. No result of the picture carries the label 11, which comes only with an error flag. In the grade two of 30 mutants survive. Mutant 11 is proved to change no issued read, and the step from no issue to no result was read from the RTL, not proved. For mutant 25 two of three steps are proved on release 1.1's RTL, and the third as far as stage I on the fixed grade's RTL (above). The grade's second ECO round buffers weak gates that the first round's `repair_timing` could not fix, and its own `repair_timing` buffering stopped with RSZ-0074, so that round repairs setup by sizing alone.

![Routed layout of the 133 MHz reload base](doc/images/routed_reload.png)

The picture is the routed GDS of `occ_reload` with each spare that the change took marked in black (`make reload-picture-gds`): the three counts lie between the sequencer and the loaders in the upper middle of the core. The 150 MHz base with all its spares marked is `doc/images/routed_150_spare.png`.

`doc/images/routed_150_reload.png` (`make grade-reload-picture-gds`) marks the 75 spares that the grade's base change took.

In `doc/images/routed_150_spare.png` (`make grade-spare-picture-gds`) each spare cell of `occ_150_spare` is marked: one cluster near the centre of each tile, none under the SRAMs, in the fabric band on the east or in the decision fence in the south-east.

## Release 1.3: spare cells and the reload fix
Before tapeout every layout that the top may take gets spare cells, so that a later fix of a few gates changes only metal and via masks. The four fixed layouts of release 1.2 each get one cluster of 21 spare cells for every 200 x 200 um tile of the core of which at least a third is standard-cell rows: 71 clusters and 1,491 cells (`eco/spare.tcl`, `doc/integration.rst`, Spare layouts). The spare layouts are `occ_spare`, `occ_eco_spare`, `occ_150_spare` and `occ_150_eco_spare`, each with its own sign-off configuration in `signoff/` and build folder under `build/`. The spares are placed on sites near their tile's centre with few wires over them, and never under a clock net or a net of a path within 0.2 ns of setup or 0.08 ns of hold. No start cell moves, and the 663 to 719 nets whose wires cover a spare are routed again with every other wire held (`runs/2026-12-25-spare-round.rst`). The metal-only procedure (`eco/metal.tcl`) takes a change file of gates by function and connects the nearest free spares. It ran once end to end as a dry run on `occ_150_eco_spare` (`occ_150_eco_metal`, `runs/2026-12-25-metal-dry-run.rst`).

The reload fix makes the loader's reload at a frame start wait for more than 16 idle cycles in a row, so that a frame that the raster enters without a pause is not reloaded between its first two sub-blocks (`doc/plan.rst`, Reload at a frame start). It goes into the spare layouts as a metal-only change: in each loader a five-bit count in 24 spare cells, whose output takes the loader's idle loads (`doc/integration.rst`, Reload layouts). The round takes the nearest free spares within 400 um and routes the changed nets and the held wires over the spares it takes, with every other wire held. A second session routes the nets of the spare diodes that the antenna check asks for.

Figures of `occ_reload` and `occ_eco_reload`, from the rounds of 2026-12-26 (first sessions at 56e4ea1, second sessions and final stages at ecaca06) and `make signoff-reload-part SIGNOFF_ARGS=--record` at commit ecaca06 (`runs/2026-12-26-reload-layouts.rst`):

| Target | Limit | `occ_reload` (133 MHz base) | `occ_eco_reload` (133 MHz ECO) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | pass, 30 checks | sign-off |
| Equivalence with the reload RTL and its synthesized netlist | proved | 7,446 of 7,446 registers' next states, clocks and resets against the netlist, 7,377 against the RTL | as the base | sign-off equiv, rtl |
| Reload rule (`frames_no_pause` in `late_row_no_pause`) | every run | passes in the bench and in gate simulation on the final netlist from four start states | as the base | sign-off bench, gatesim |
| Base layers, placement, ports, pins, pin order, outline | unchanged against the spare layout | pass, 0 changes each | pass, 0 changes each | sign-off frozen |
| Cells added, moved, resized or removed | 0 | 0 | 0 | sign-off goals |
| Change | the patch's counter in each loader | 72 spares up to 307 um from their pins, 1 spare diode | 72 spares up to 300 um, 1 spare diode | `eco/reload.change`, `reports/metal.metal.txt` |
| Nets routed, kept wires | changed nets and wires over taken spares, kept unchanged | 226 + 3 routed (79 over taken spares), 0 kept nets changed, 0 markers left | 232 + 2 routed (85 over taken spares), 0 kept nets changed, 0 markers left | `make reload-check-wires`, round reports |
| clk_core setup, slow / typ / fast | 0 | +0.264 / +2.027 / +2.520 ns | +0.069 / +1.321 / +2.029 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.015 ns (fast) | +0.015 ns (fast) | sign-off slack |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 142 ps) | met (clock pins 142 ps) | sign-off electrical and clocks |
| Utilization, outline, pins | 46% within 2 points, as the start | 46.39% in the own check (46.60% in sign-off's count), floorplan check passes | 46.37% (46.60% in sign-off's count), pin map, port slack and port budgets pass | `scripts/check_floorplan.tcl`, `scripts/check_eco_pins.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 24 markers (6 for each of `Ant.b` on Metal4, Metal5, TopMetal1 and TopMetal2), 0 above a ratio of 220 | 8 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Clock trunk `clk_core_regs` | as the start | 209.54 fF against 209.36 fF (coupling 82.30 against 82.03 fF) | 209.92 fF against 209.67 fF | `scripts/spef_coupling.py` in the own checks |
| Static IR drop, power | 3% per rail | 0.313% (3.76 mV), 60.58 mW | 0.313% (3.76 mV), 60.57 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass, free spare flops held at 0 | pass (9 chains, 7,439 scan flops on them, 56 free spare flops at 0) | pass (9 chains, 7,439 scan flops on them, 56 free spare flops at 0) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Mutants, coverage | 85% and 70%, 90% | 100% (30 of 30), 100% lines, 99.6% branches | as the base | sign-off mutants, coverage |
| Own checks, views, pictures | pass | pass: kept wires, timing before and after, change-file cases, fill, clock targets, floorplan, scan shift, four-state run, stricter deck; views 1,116 arcs within 10 ps; layout picture with 73 spares marked; five frames on the final netlist as the model | pass: the same with the pin map, port slack and port budgets | `make reload-signoff`, `make reload-eco-signoff` |

Figures of `occ_150_reload` and `occ_150_eco_reload`, from the base's round and `make GRADE=150 signoff-reload-part SIGNOFF_ARGS=--record` at commit 28293db and the ECO revision's round and `make GRADE=150 reload-eco-signoff SIGNOFF_ARGS=--record` at commit 14ac182 (`runs/2026-12-26-grade-reload-slew.rst`):

| Target | Limit | `occ_150_reload` (150 MHz base) | `occ_150_eco_reload` (150 MHz ECO) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | pass, 30 checks | sign-off |
| Equivalence with the reload RTL and its synthesized netlist | proved | 7,528 of 7,528 registers against the netlist, 7,462 of 7,462 next states against the RTL | as the base | sign-off equiv, rtl |
| Base layers, placement, ports, pins, pin order, outline; cells changed | unchanged; 0 | pass, 0 changes each; 0 | pass, 0 changes each; 0 | sign-off frozen and goals |
| Change | the patch's counter in each loader, data bit 26's branch behind `load_slew12529` | 72 spares up to 372 um from their pins, 3 spare diodes, 1 load rewired | 72 spares (none of cluster `x05y06`), 1 spare diode, 1 load rewired | `eco/reload_150.change`, `reports/metal.metal.txt` |
| Nets routed, kept wires | changed nets and wires over taken spares, kept unchanged | 228 + 8 routed (85 over taken spares), 0 kept nets changed, 0 markers and 0 nets in pieces left | 225 + 4 routed (84 over taken spares), 0 kept nets changed, 0 markers and 0 nets in pieces left | round reports |
| Slew at SRAM inputs, slow corner | 0.5952 ns | 0.5702 ns at `u_fbuf_cur_0/u_sram/A_DIN[19]`; bit 26 at most 0.555 ns in the flow's SPEF | as the base | sign-off electrical |
| clk_core setup, slow / typ / fast | 0 | +0.030 / +1.473 / +2.180 ns | +0.041 / +1.470 / +1.972 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.036 ns | +0.037 ns | sign-off slack |
| Routing, antenna, DRC, LVS, parasitics, IR, power | clean, 3% | pass, 0.307% (3.69 mV), 69.33 mW | pass, 0.307% (3.69 mV), 69.33 mW | sign-off |
| Mutants, coverage | 85% and 70%, 90% | 93% (28 of 30, survivors 11 and 25 as on the fixed grade), 100% lines, 99.6% branches | as the base | sign-off mutants, coverage |
| Clock trunk `clk_core_regs`, hold | as the start | 217.38 fF against 206.64 fF in the spare layout (coupling 105.46 against 88.91 fF); hold +0.042 to +0.036 ns | 215.98 against 204.17 fF (coupling 101.68 against 84.38 fF); hold +0.042 to +0.037 ns | `scripts/spef_coupling.py`, `reports/metal_timing.txt` |
| Own checks, views, pictures | pass | pass: kept wires (0 changed), timing before and after, fill, clock targets, floorplan check, scan shift (9 chains), four-state run (56 free spare flops at 0), stricter deck (50 markers, 0 above a ratio of 220); views 1,116 arcs within 10 ps; layout picture with 75 spares marked; five frames on the final netlist as the model | pass: the same with the pin map, port slack and port budgets (73 spares marked) | `make grade-reload-signoff`, `make grade-reload-eco-signoff` |


Figures of `occ_150_spare`, from the stage-by-stage build and sign-off with the spare stages and configuration of 6c7fbc0 (`runs/2026-12-25-spare-round.rst`). These layouts carry the reload fault, and the grade's part of the clean run of 51c92a0 was not run:

| Target | Limit | `occ_150_spare` (150 MHz base) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | sign-off |
| Spare clusters and cells | one cluster a tile, 21 cells | 71 clusters, 1,491 cells (census largest distance 357 to 387 um) | `make grade-spare-census`, round reports |
| Cells added or moved | 3% (1,621) | 1,349 added in sign-off's count (spare diodes not counted), 0 moved, resized or removed | sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass (spare flops excepted from the tree count) | sign-off frozen |
| Kept wires | unchanged | 0 kept nets changed, 805 + 22 nets routed | `make grade-spare-check-wires` |
| Fill | changed only where spares went | pass | `scripts/fill_changes.py` |
| clk_core setup, slow / typ / fast | 0 | +0.024 / +1.469 / +2.177 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.042 ns (fast, shift) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | not applicable, the base's budgets are in sign-off slack | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 91 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.456 ns, 0.420 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46% within 2 points, as the start | 46.06%, pass | `scripts/check_floorplan.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 50 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.307% (3.69 mV), 69.11 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass, free spare flops held at 0 | pass (9 chains, 71 spare flops at 0) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Own checks on bad inputs (SP1) | each fails | fail as they should | `make grade-spare-check-cases` |
| Full 1080p picture, five frames | every result as the model | pass on the final netlist | picture on the netlist in `make grade-spare-signoff` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | `make grade-spare-views` |

Figures of `occ_150_eco_spare`, from the same stage-by-stage build and commit:

| Target | Limit | `occ_150_eco_spare` (150 MHz ECO) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | sign-off |
| Spare clusters and cells | one cluster a tile, 21 cells | 71 clusters, 1,491 cells (census largest distance 357 to 387 um) | `make grade-spare-eco-census`, round reports |
| Cells added or moved | 3% (1,621) | 1,349 added in sign-off's count (spare diodes not counted), 0 moved, resized or removed | sign-off goals and frozen |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass (spare flops excepted from the tree count) | sign-off frozen |
| Kept wires | unchanged | 0 kept nets changed, 807 + 22 nets routed | `make grade-spare-eco-check-wires` |
| Fill | changed only where spares went | pass | `scripts/fill_changes.py` |
| clk_core setup, slow / typ / fast | 0 | +0.033 / +1.468 / +1.969 ns | sign-off slack |
| Hold, every corner and mode | 0 | +0.042 ns (fast, shift) | sign-off slack |
| Ports under the revision's budgets | 4.1 ns in, 3.9 ns out | pass | `eco/port_slack.tcl`, `eco/port_budgets.tcl` |
| Slew, capacitance, fanout, clock-pin slew | Liberty limits, 150 ps | met (clock pins 91 ps) | sign-off electrical and clocks |
| Clock insertion and skew, slow | 2.7 ns, 0.6 ns | 2.456 ns, 0.420 ns | `scripts/check_clocks.tcl` |
| Utilization, outline, pins | 46% within 2 points, as the start | 46.03%, pin map pass | `scripts/check_eco_pins.tcl` |
| Routing, antenna, DRC, LVS | 0, clean | pass | sign-off |
| Antenna, stricter deck | ratio 220 | 50 markers, 0 above a ratio of 220 | `scripts/check_antenna_strict.sh` |
| Static IR drop, power | 3% per rail | 0.307% (3.69 mV), 69.10 mW | sign-off ir and power |
| Scan shift, four-state reset simulation | pass, free spare flops held at 0 | pass (9 chains, 71 spare flops at 0) | `scripts/scan_shift.sh`, `scripts/xcheck.sh` |
| Full 1080p picture, five frames | every result as the model | pass on the final netlist | picture on the netlist in `make grade-spare-eco-signoff` |
| Hand-off views | 10 ps | 1,116 arcs within 10 ps | `make grade-spare-eco-views` |

Figures of the dry run `occ_150_eco_metal`, from `make metal-gds` on the `occ_150_eco_spare` above and `make metal-signoff SIGNOFF_ARGS=--record` with the configuration of 6c7fbc0 (`runs/2026-12-25-metal-dry-run.rst`). The dry run is not part of `make signoff`.

| Target | Limit | `occ_150_eco_metal` (dry run on `occ_150_eco_spare`) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass, 30 checks | sign-off |
| Base layers, placement, ports, pins, pin order, outline | unchanged against `occ_150_eco_spare` | pass, 0 changes each | sign-off frozen |
| Cells added or moved | 0 | 0 added, moved, resized or removed | sign-off goals, round report |
| Equivalence with the fixed grade's synthesized netlist | proved | 7,511 of 7,511 registers' next states, clocks and resets of 7,509 | sign-off equiv |
| Edits | a buffer splitting a load, a cloned gate, a cloned register, a hold delay cell | `spare_x05y05_buf_0`, `_nor2b_0`, `_sdfrbpq_0`, `_dlygate_0`, 25 to 39 um from their pins | `eco/dry_run.change`, `reports/metal.metal.txt` |
| Margin of the changed paths at the start | 0.3 ns setup, 0.1 ns hold | at least +3.20 ns setup and +0.211 ns hold, both modes | `reports/metal.metal.txt` |
| Nets routed, kept wires | changed nets only, kept unchanged | 16 routed, 0 of 52,494 kept nets changed | round report, `make metal-check-wires` |
| clk_core setup, slow / typ / fast | 0 | +0.033 / +1.468 / +1.969 ns, as the spare layout | sign-off slack |
| Hold, every corner and mode | 0, timed in both modes before routing | +0.042 ns (fast, shift), as the spare layout | sign-off slack, `reports/metal.metal.txt` |
| Cloned register | the copied register's clock leaf under 8 sinks, its reset, a chain of its clock | leaf of 6 sinks before, same reset net, on chain 6 (922 flops); scan shift passes | `reports/metal.metal.txt`, `scripts/scan_shift.sh` |
| Routing, antenna, DRC, LVS, IR | clean, 3% | pass, 0.307% | sign-off |
| Own checks | pass | pass: change and round cases, kept wires, clock targets, pin map, port slack, scan shift (9 chains), four-state simulation (70 free spare flops at 0), stricter antenna deck | `make metal-own-checks` |
| Full 1080p picture, five frames | every result as the model | pass on the final netlist | picture on the netlist in `make metal-signoff` |

## RTL freeze
The 150 MHz grade's RTL freeze is declared at commit 8ea9693, the last change of `grade_150/rtl.patch` (`runs/2026-12-24-grade-150-rtl.rst`). It also fixes the loader at REACH 14 to 16, and the twelve runs pass on it at REACH 8, 12 and 16. The release's RTL freeze is declared at commit 85c1e61, which fixes the outline: die 2337.12 x 1568.70 um, core 2316.96 x 1546.02 um (`core_size` in `flow/settings.tcl`). The RTL has not changed since. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. The release's RTL is verified for REACH 8 to 13. At 14 to 16 a loader walks past the end of a row in 16-wide frames, and the fix changes the REACH 8 netlist, so it is applied only in the grade (`doc/verification.rst`).

## CI
- CI for the spare work: two steps join the release's lane, the census cases (`tests/cases/spare_census.sh`) and the change-file parser cases (`make metal-change-cases`), which need no database. `.ci/run` passed in a clean worktree of commit 6c7fbc0, with the picture step that the next commit adds to `eco/metal.mk`, with an empty HOME: 21 passed, 0 failed, in 832 s beside two sign-offs. The commits after it change records, documents and that make step, and CI was not run on them here.
- The coupling report's cases (`tests/cases/spef_coupling.sh`, one truncated SPEF that must fail and one good pair) join the same lane. `.ci/run` passed in a clean worktree of commit 6db09c2 with an empty HOME and nothing else running: 22 passed, 0 failed, in 663 s. The commits after it change only records and the README.
- The flow step reads the log of `make -k ci-flow` with `scripts/listed_misses.py`, which judges each failed target on its own part of the log. A failed target counts as a listed miss only when it printed FAIL lines and `signoff/pending` lists the name before the colon of each, as `floorplan_` followed by the name with spaces as underscores (`floorplan_south-east_region`). The check must also have run to its end. Its part must hold its own summary line (`check_flow`, `check_floorplan` or `check_cases` followed by `N passed, M failed`) whose failed count equals the number of FAIL lines, and no `Error:` or `[ERROR ...]` line of the tool. Every other failure fails the step, and a failure of `early` always does. The reader's cases (`tests/cases/listed_misses.sh`, step `listed_misses_cases`) need no database, and `runs/2026-12-26-ci-listed-misses.rst` gives the bad logs that earlier readings passed.
- The reload work adds four steps: the change files' generator and its wrong-gate case (`reload_change_cases`), `frames_no_pause` on the fixed and reload RTL of both grades (`no_pause`), and the reload RTL and its function sign-off for both grades in the fixed parts' lane (`reload_rtl`, `reload_function`, `reload_150_function`). `.ci/run` passed in a clean worktree of commit fcde9c6 with an empty HOME, beside two sign-offs: 28 passed, 0 failed, in 1,053 s, and again on 1fec89f alone: 28 passed, 0 failed, in 876 s. The commits after 1fec89f change only records and the README. At ecaca06 `.ci/run` failed with 26 passed and 2 failed (`fix_rtl`, `fix_150_function`): two lanes made the grade's patched RTL at once and one copy removed the other's. With that RTL made before the lanes start, `.ci/run` passed in a clean worktree of 5fe63e3 with an empty HOME, beside the grade's reload rounds and sign-offs: 28 passed, 0 failed, in 1,150 s. It passed again on 434bd64 with nothing else running: 28 passed, 0 failed, in 734 s. The commits after 434bd64 change only the run record and the README.
- The grade's reload sign-off adds one step, the reader of nets in pieces on its cases (`spef_pieces_cases`), and the flow step's reader has three more bad logs. `.ci/run` passed in a clean worktree of commit 83f70d8 with an empty HOME and nothing else running: 29 passed, 0 failed, in 999 s. The commits after it change only the README and the run record.
- The lanes of releases 1.0.1 to 1.2 are unchanged: the release's six steps, the grade's lane (RTL, proofs, function with mutants, flow through global placement with early sign-off), the port budgets, the `late_word` known miss of releases 1.0.1 and 1.1, and the fixed parts' lane (patched RTL, late word cases, function sign-off of `occ_fix` and `occ_150_fix`, `--early` sign-off on the start databases that CI places, and the proofs of mutant 25 of the fixed grade).

## Use
The test command is `make ci` (run by `.ci/run`). It needs the machine's `signoff` command, which is the project's sign-off, as well as OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder under /var/cache before building.

- `make gds` builds the base revision to its routed, ECO-repaired GDS. Placement stages run at `PLACE_CORES` (6) threads and routing stages at `ROUTE_CORES` (12); each stage reruns only when its inputs' content or its command changes.
- `make eco-gds` builds the ECO revision from the base's final database (`eco/`).
- `make views` and `make check-views` build and check one revision's hand-off views (`VIEWS_REVISION=base` or `eco`).
- `make picture` plays five 1920x1080 frames from the generator's fixed seed through the testbench on the RTL (about 2.5 minutes), and `make picture-netlist NETLIST=FILE` on a netlist with the kit's cell and SRAM models (about 10 minutes). `PICTURE_FRAMES=1` gives one frame.
- `make deep-paths` reports the stage budgets of the two deepest clk_core paths from a build's databases.
- `make signoff` builds the start layouts of both grades, the four fixed layouts of release 1.2, the four spare layouts and the four reload layouts, and signs off the reload layouts: sign-off of each, its own checks (kept wires of both routing sessions, timing before and after the change in both modes, the clock trunk's coupling, fill equal to the start's, clock targets, floorplan or pin map and port slack and budgets, scan shift, four-state reset simulation, the stricter antenna deck), its views, its layout picture with the spares in use marked and the picture on its final netlist (`eco/reload.mk`). It runs the 133 MHz part (`make signoff-reload-part`) and then the grade's (`make grade-signoff-reload-part`), since each part runs its two sign-offs side by side and four sign-offs at once take more than the machine's 48 GB. Each part also runs alone, with its log in `build/signoff/logs/part_occ_reload.log` or `part_occ_150_reload.log`, and `SIGNOFF_ARGS=--record` renews the reload layouts' rows of `runs/signoff.csv`. The whole takes more than one session, so release 1.3 is to be signed off by its two parts, each from a clean checkout of the same commit. At ecaca06 the 133 MHz part gives SIGNOFF PASS for both layouts, and the grade's layouts pass at 28293db (base, by the part) and 14ac182 (ECO revision, by `make GRADE=150 reload-eco-signoff`), as in Status.
- `make reload-gds` and `make reload-eco-gds` build the reload layouts from the spare ones, `make reload-signoff` and `make reload-eco-signoff` sign one of them off with its own checks, views and pictures, and `make reload-no-pause`, `reload-sweep`, `reload-reach-runs`, `reload-picture` and `reload-function` run the reload RTL's cases. The `grade-` forms do the same for the 150 MHz grade. `make signoff-spare-part` and its grade form still sign off the spare layouts.
- Earlier releases are rebuilt and signed off by their own targets: `make signoff-1.2` for release 1.2 and `make signoff-1.1` for releases 1.0.1 and 1.1 (`doc/release_history.md`).
- `make signoff-1.2` signs off the four fixed layouts of release 1.2 as before: it builds the released start layouts of both grades, runs the late word rounds and signs off the fixed layouts with their own checks, views and pictures, and the fixed RTL's sweeps, runs at other REACH values and picture (`eco/fix.mk`). From a clean checkout it took 6 h 23 min (`runs/2026-12-25-clean-run-1.2.rst`).
- `make spare-gds` and `make spare-eco-gds` build the spare layouts from the fixed ones, `make spare-signoff` and `make spare-eco-signoff` sign one of them off with its own checks, views and pictures, `make spare-census` reports its spares, and `make spare-check-start` compares the start netlists with release 1.2's in `runs/release-netlists.md5`. The `grade-` forms do the same for the 150 MHz grade.
- `make metal-signoff` runs the metal-only dry run on `occ_150_eco_spare` and signs it off with its own checks (`eco/metal.mk`), and `make metal-change-cases` runs the change-file parser on its bad cases.
- `make signoff-1.1` signs off releases 1.0.1 and 1.1 as before: the whole sign-off of each revision of both grades, the own checks, the views and the pictures (`make signoff-part` for the release, `make signoff-150` for the grade). From a clean checkout that run took about 4 h 20 min (`runs/2026-12-25-clean-run.rst`), so it is no longer part of `make signoff`.
- `make fix-gds` and `make fix-eco-gds` build the fixed base and ECO revision from the released final databases, `make fix-signoff` and `make fix-eco-signoff` sign one of them off with its own checks, and `make fix-function` runs the fixed RTL's function sign-off. The `grade-` forms do the same for the 150 MHz grade. `make fix-check-start` compares the start netlists with `runs/release-netlists.md5`.
- `make picture-placed` and `make picture-gds` draw the layout pictures.
- `GRADE=150` on any of these targets works on the 150 MHz grade in `build/occ_150` and `build/occ_150_eco`, and `make grade-TARGET` does the same after `make grade-rtl`, which applies `grade_150/rtl.patch` to a copy of `rtl/`. `make signoff-1.1` runs the release's part (`make signoff-part`) and the grade's (`make signoff-150`) side by side, with each part's log and its start and end times in `build/signoff/logs/part_occ.log` and `part_occ_150.log`, and each part also runs alone. From a clean checkout that run took about 4 h 20 min, set by the release's part, and the grade's part 3 h 14 min beside it.
- `make census` lists every clk_core endpoint near the limit at 7.518 and 6.666 ns with the decomposition of each register pair's worst path.
