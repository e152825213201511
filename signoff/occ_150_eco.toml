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
except = [
  "output7628",
  "output7627",
  "output7626",
  "output7625",
  "output7624",
  "output7623",
  "output7622",
  "output7621",
  "output7620",
  "output7619",
  "output7618",
  "output7617",
  "output7616",
  "output7615",
  "output7614",
  "output7613",
  "output7612",
  "output7611",
  "output7610",
  "output7609",
  "output7608",
  "output7607",
  "output7606",
  "output7605",
  "output7604",
  "output7603",
  "output7602",
  "output7601",
  "output7600",
  "output7599",
  "output7598",
  "output7597",
  "output7596",
  "output7595",
  "output7594",
  "output7593",
  "output7592",
  "output7591",
  "output7590",
  "output7589",
  "output7588",
  "output7587",
  "output7586",
  "output7585",
  "output7584",
  "output7583",
  "output7582",
  "output7581",
  "output7580",
  "input7429",
]

# ECO SIZE
# At most 3% of the grade base's 53,900 standard-cell instances (52,407 logic and
# clock cells and 1,484 antenna diodes, with the 9 SRAMs; fill excluded, and the
# flow places no taps), as the revision's round counts them.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1617
