Setup at placement after the REACH change
=========================================

At REACH 8, commit d74460e, detailed placement missed setup on clk_core (slow corner, ideal clocks, scan flops, 5% derates and 0.20 ns uncertainty). The worst paths were control logic 31 to 56 gate stages deep::

    clk_core        -1.179      -7.657     21991
      -1.179  51  u_seq/tail_valid[0]$_DFF_PN0_/Q -> u_ingest/busy$_DFF_PN0_/D
      -0.669  56  u_loader_next/next_frame[0]$_DFFE_PN0P_/Q -> u_loader_next/next_rows[38]$_DFFE_PN0P_/D
      -0.293  43  u_seq/iss_pair[1]$_DFFE_PN0P_/Q -> u_loader_cur/read_address[5]$_DFFE_PN0P_/D
      -0.253  31  u_loader_next/stage_row[7]$_DFFE_PN0P_/Q -> u_loader_next/centre_index[14]$_DFFE_PN0P_/D

Each fix below was measured with ``make place`` on its own build folder, one change added at a time. A rerun of the unchanged RTL gave -1.179 ns and a TNS of -6.029 ns, which is the baseline.

==== ============================================================ ================= ========================
Step Change                                                       WNS / TNS (ns)    Before repair_timing
==== ============================================================ ================= ========================
0    baseline                                                     -1.179 / -6.029   -2.501, 272 endpoints
1    sequencer window targets registered, both req_strobe cases   -0.593 / -2.224   -1.979, 143 endpoints
2    loader distance tests from sign bits, read issue simplified  -0.005 / -0.008   -0.908, 64 endpoints
3    loader next position and row sets clamped in parallel        +0.235 / 0        no violation
4    loader rewound centre from a register                        +0.282 / 0        no violation
5    candidate window edge flags from one compare                 +0.679 / 0        no violation
==== ============================================================ ================= ========================

The sequencer now loads ``cand_target``, ``proj_target`` and their idle flags with next cycle's values, prepared for ``req_strobe`` high and low, so that the late strobe (3.4 ns input delay) only selects. In the loaders, synthesis had merged the reload (minus the lead) and the advance (plus one) into one adder with the late reload on its carry chain. The rewound centre is now a register loaded every cycle, which is exact because a reload needs a full staging register, so the centre cannot have moved at the edge before. An assertion in the RTL checks that.

The change adds 161 flip-flops and 21,400 um2 of cells (2.8%). All twelve bench runs pass, and traces of ``ingest_ready`` and every result word were equal before and after on the twelve runs and 36 more generated cases. Equivalence of the sequencer change was shown with Yosys and of the combinational loader and candidate window changes by SAT, outside the repository, in a scratch folder that was not kept.

The same netlist after the clock tree (commit 871158c, 150 um between tree buffers) had +0.068 ns. Run-to-run variation of the pre-repair slack between small netlist changes was 0.1 to 0.5 ns, so single figures carry about 0.2 ns.
