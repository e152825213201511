Trial netlist at REACH 12, through detailed placement
=====================================================

The full-size RTL (REACH 12, nine SRAMs) was synthesized through ORFS and taken through our own floorplan, scan replacement, grid, global and detailed placement stages on the working tree of commit cb5b272. Figures are from the ideal-clock timing reports at the slow corner with scan flops, 5% derates and uncertainty.

Report lines::

    AREA cells 923397 um2, macros 637649 um2, core 2256.00 x 1504.44 um (3.394 mm2), utilization 46.0%, ratio 1.500
    EAST GAP 451.56 um, fabric band 205.92 um at 1.44 um pitch
    TIMING detail_place clk_core wns -2.108 tns -78.055 endpoints 26551
    TIMING detail_place clk_fab wns 1.917 tns 0.000 endpoints 546
    utilization 49.40% (cells 1039127 um2, macros 637649 um2, core 2256.00 x 1504.44 um), ratio 1.4996

The worst clk_core path ran from the sequencer's pair counter through the candidate loader's lag compare into the ingest slot table, about 40 gate levels. The sequencer now prepares its position increments a cycle ahead (commit cb5b272); the placement was not rerun on that RTL before this record, so the figure above predates it.

Placement repair grew the cell area by 12.5%, so the placed utilization (49.4%) misses the 46% target, which the outline took from the synthesized area. The outline must be sized from the expected placed area before RTL freeze.

Not run: clock tree, routing, hold, overflow, DRC, the cell-count sweep of REACH (the cell count at REACH 12 was not recorded in signoff's logic_cells figure), and the layout picture.
