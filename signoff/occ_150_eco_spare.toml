include = ["signoff/occ_150.limits.toml", "signoff/occ.power.toml"]
design = "eco/design_150_fix.json"
patience = 4

[files]
synth = "build/occ_150_fix/synth/occ.synth.v"
odb = "build/occ_150_eco_spare/final/occ.odb"
gds = "build/occ_150_eco_spare/final/occ.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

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

# REVISION BUDGETS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# FROZEN START
# The spares go into the fixed layout's final database, and no start cell moves.
# The except list is written by eco/frozen_except.py from the round's cell
# reports, so a moved or removed cell would have to be listed there. It also
# names the spare flops: sign-off counts every added flop as a change of the
# clock tree, and a spare flop's clock pin is on its cluster's tie-low net.
[frozen]
start = "build/occ_150_eco_fix/final/occ.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare cells: one cluster of 21 tied-off cells for every 200 x 200 um tile of the core, for later metal-only fixes"
except = [
  "spare_*_sdfrbpq_*",
]

# ECO SIZE
# At most 3% of the start's 54,042 instances (54,033 standard cells and the 9 SRAMs), as the round counts them, fill excluded.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1621
