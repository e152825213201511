Full picture run
================

We ran five consecutive 1920x1080 frames through the RTL and through the final netlists of both revisions of the dc35e34 release build (``build/occ/final/occ.v`` and ``build/occ_eco/final/occ.v``). The code is that of commit 75bf642. The run, its checks and its make targets are described in ``doc/verification.rst`` (Full picture).

Commands
--------

The three runs ran at the same time on the shared machine, with two Verilator build jobs each. The netlists are named by their paths in the release build::

    make picture
    make picture-netlist NETLIST=build/occ/final/occ.v
    make picture-netlist NETLIST=build/occ_eco/final/occ.v

Each prints the generator's count table, the testbench's summary and the times. The RTL run ended::

    requests: 648000 scheduled, 648000 taken, 0 ignored at edges 1 and 2, 0 not played, 0 lost in a reset
    results: 648000, labels none 639934 covered 2988 uncovered 5078 unreliable 0
    flags: frame_start 5 cfg_error 0 early 0 underrun 0
    underrun zone must not flag: 648000 results, 0 flagged
    centre index wraps: 4
    FIGURE latency_cycles 16
    FIGURE subblock_cycles 8.00
    times: generation 68.4 s, bench build 20.0 s, simulation 57.7 s
    PASS picture: 5 frame(s) on the RTL

Both netlist runs printed ``twelve runs on the netlist: 12 of 12 BENCH PASS`` and ended with ``PASS picture: 5 frame(s) on`` the netlist. The testbench's output of each netlist run is the RTL run's, line for line, up to ``BENCH PASS``.

============ ========== =========== =========== ========== =========== ============
Design       Generation Bench build Twelve runs Simulation Wall        Verdict
============ ========== =========== =========== ========== =========== ============
RTL          68.4 s     20.0 s                  57.7 s     2 min 26 s  BENCH PASS
base netlist 63.6 s     220.5 s     26.5 s      321.6 s    10 min 33 s BENCH PASS
ECO netlist  67.1 s     205.2 s     25.2 s      298.6 s    9 min 56 s  BENCH PASS
============ ========== =========== =========== ========== =========== ============

Without load the RTL run took 47 s to generate and 45 s to simulate (commit 2373ff7, ``tb/run.sh`` directly), so ``make picture`` stays under three minutes and CI runs the five frames.

``make signoff`` at commit c551a29 on the release build repeated all three as parts of its run, with the same counts, wraps and figures and ``BENCH PASS`` (simulation 58.5 s on the RTL, 295.8 and 277.0 s on the netlists, ``2026-12-24-release-1.0.1.rst``).

Netlist simulator
-----------------

We measured two set-ups on the base netlist before choosing one.

- Icarus 13 with the kit's tables, delayed pins tied and a 0.1 ns flop output delay, driven by a short player of the picture's case files outside the repository: 12,000 cycles in 97 s, about 124 cycles a second, or 11.6 hours for the 5,186,432 cycles of the picture. Icarus cannot compile the testbench (unpacked array initialisers).
- Verilator 5.046 with the same models: the ``workload`` run passed in 360 s, about 142 cycles a second, or 10 hours for the picture. The profile shows the time in the active region, where Verilator evaluates the ``ihp_dff_r`` tables. Without the output delay it ran at about 500 cycles a second and failed the workload, with ``fab_out`` out of reset two edges early and results that differ from the model, so the tables race on the clock buffers.

With the table of ``ihp_dff_r`` replaced by a nonblocking edge-triggered block (``scripts/picture_dff.v``), and no output delay, Verilator built the netlist bench in about 2 minutes at five jobs and ran the workload in 3 s (about 17,000 cycles a second). All twelve runs passed on the base netlist in 33 s. Icarus compares the block with the kit's table in every netlist run (20,000 steps, 0 mismatches).

Bad inputs
----------

- A copy of the RTL in ``/tmp`` with ``centre_plus <= (centre + IDX_BITS'(1)) & 16'h7FFF`` in ``occ_seq``, run with ``RTL_FILES`` set to the copy's sources and ``scripts/picture.sh --out build/picture/bad_seq15``, failed (``BENCH FAIL``, 776,128 failures). The first is request 65,536, the first with centre 32,768, flagged underrun in the must-not-flag zone.
- The same with ``IDX_BITS`` at 15 in ``occ_pkg``, which cuts the index in every unit, passed with the same counts as the RTL. Every unit then wraps at 32,768 and compares indices in 15 bits, so the cut is invisible at the ports.
- ``+min_wraps=1`` on the one-frame cases failed with ``0 centre index wraps, +min_wraps=1``.
- The generator's checks, the script's count of model edits, the table check and the twelve-run check each failed once, as listed in ``doc/verification.rst`` (Bad inputs). For the last, a copy of the base netlist with the output buffer of ``res_data[9]`` fed from the flop of ``res_data[8]`` failed 9 of the twelve runs (``workload``, ``edges`` and ``reset_fab`` passed).

Not checked
-----------

- At commit 75bf642 ``make signoff`` and ``make ci`` were not run in full. Both ran later: ``make signoff`` at c551a29 and CI at 0a67ef1 (``2026-12-24-release-1.0.1.rst``).
- The netlists ran with zero delay and the SRAM's functional view, so no timing is checked, and the replaced ``ihp_dff_r`` table is checked against the kit's only for 0 and 1 inputs. Verilator has two states, so X propagation is not checked either.
- The one-frame run crosses no wrap and was not timed for CI, where the full run is used.
- Label 11 does not occur, because the run allows no error flag.
