include = ["signoff/occ_150.limits.toml", "signoff/occ.power.toml"]
design = "eco/design_150_fix.json"
patience = 4

[files]
synth = "build/occ_150_fix/synth/occ.synth.v"
odb = "build/occ_150_fix/final/occ.odb"
gds = "build/occ_150_fix/final/occ.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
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

# FROZEN START
# The fix starts from the released final database. The start cells that the
# round moves or removes are excepted, written by eco/frozen_except.py from the
# round's cell report.
[frozen]
start = "build/occ_150/final/occ.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO for a late configuration word: the loaders' staged rows are cleared by the reload, with new gates ahead of their scan flops"
except = []

# ECO SIZE
# At most 3% of the start's 53,900 instances (53,891 standard cells and the 9 SRAMs), as the round counts them, fill excluded.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1617
