include = ["signoff/occ_150.limits.toml", "signoff/occ.power.toml"]
design = "grade_150/design.json"
patience = 4

[files]
synth = "build/occ_150/synth/occ.synth.v"
odb = "build/occ_150/final/occ.odb"
gds = "build/occ_150/final/occ.gds"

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
