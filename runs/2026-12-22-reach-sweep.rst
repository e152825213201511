Cell count against REACH
========================

The RTL was synthesized with ORFS at REACH 8 to 12 (top parameter override, otherwise the working tree of commit 00a0b81), and each netlist was counted with ``signoff run --only size``. The logic_cells figure leaves out buffers and ties; synth_cells counts every cell. Cell area is Yosys's chip area less the nine SRAMs (637,649 um2), before scan replacement.

===== =========== =========== ========= ================
REACH logic_cells synth_cells registers cell area (um2)
===== =========== =========== ========= ================
12    44,057      47,149      8,785     778,504
11    41,868      44,798      8,405     742,715
10    40,662      43,445      8,025     715,438
9     38,201      40,750      7,645     672,972
8     36,427      38,904      7,265     640,224
===== =========== =========== ========= ================

Each step of REACH moves 380 registers (two windows of 10 entries of 19 bits) and 1,200 to 2,200 logic cells. No value from 8 to 16 reaches the estimate of 31,000 cells, and REACH 8 comes nearest, at 36,427. The package default is now 8, and the cases were regenerated for it (two case files changed), after which all twelve bench runs passed.

The counts exceed the estimate mainly in registers. The windows hold 3,230 of the 7,265 at REACH 8, and the rest are pipeline, staging, ingest and sequencer state.

At REACH 8 the floorplan script reports::

    AREA cells 766535 um2, macros 637649 um2, core 2225.76 x 1485.54 um (3.306 mm2), utilization 42.5% now and 45.9% with 15% growth, ratio 1.498
    EAST GAP 421.32 um, fabric band 205.92 um at 1.44 um pitch

The cell area there is after scan replacement and tie repair. The outline now allows 15% for the clock tree and repair, as the plan's area estimate does, so that the routed design, not the netlist, lands at 46%. The east gap of 421 um holds the 206 um fabric band at the full 1.44 um pitch (DR7, DR8).
