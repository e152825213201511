include = ["signoff/occ_150.limits.toml", "signoff/occ.power.toml"]
design = "grade_150/design.json"
patience = 4

[files]
synth = "build/occ_150/synth/occ.synth.v"
odb = "build/occ_150_eco/final/occ.odb"
gds = "build/occ_150_eco/final/occ.gds"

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

# FROZEN BASE
# The revision starts from the grade base's final database. The cells that the
# round moves are excepted, written by eco/frozen_except.py --grade 150 from its
# cell report, and the list stays empty until the grade's round has run.
[frozen]
start = "build/occ_150/final/occ.odb"
keep = ["ports", "logic", "clock_tree", "outline", "placement"]
reason = "pin and timing ECO of the revision: the port buffers move beside the request and result pins on the south edge"
except = []

# ECO SIZE
# At most 3% of the grade base's standard-cell instances (fill excluded, and the
# flow places no taps). Until the grade's base is built the bound is the release
# base's 3% of 55,617, and it must be set from the grade base's count once built.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1668
