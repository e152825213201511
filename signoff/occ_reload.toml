include = ["signoff/occ.limits.toml", "signoff/occ.power.toml"]
design = "eco/design_reload.json"
patience = 4

[files]
synth = "build/occ_reload/synth/occ.synth.v"
odb = "build/occ_reload/final/occ.odb"
gds = "build/occ_reload/final/occ.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through occ_rstsync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives each domain's reset from its pin"

[power]
workload = "test=workload"

# FROZEN START
# The fix starts from the spare layout and may change only wires and vias, so
# its cells, fill and places must equal the start's. The used spare flops become
# sinks of the clock tree, so clock_tree is not kept.
[frozen]
start = "build/occ_spare/final/occ.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "metal-only fix: spare cells count idle cycles so that a frame start reloads the windows only after the raster waited"

# ECO SIZE
# A metal-only change adds and moves no cell.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0
