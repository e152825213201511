include = ["signoff/occ.limits.toml", "signoff/occ.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/occ/synth/occ.synth.v"
odb = "build/occ_eco/final/occ.odb"
gds = "build/occ_eco/final/occ.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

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
# The revision starts from the base's final database. The cells that the round
# moves are excepted, written by eco/frozen_except.py from its cell report.
[frozen]
start = "build/occ/final/occ.odb"
keep = ["ports", "logic", "clock_tree", "outline", "placement"]
reason = "pin and timing ECO of the revision: the port buffers move beside the request and result pins on the south edge"
except = [
  "output7542",
  "output7541",
  "output7540",
  "output7539",
  "output7538",
  "output7537",
  "output7536",
  "output7535",
  "output7534",
  "output7533",
  "output7532",
  "output7531",
  "output7530",
  "output7529",
  "output7528",
  "output7527",
  "output7526",
  "output7525",
  "output7524",
  "output7523",
  "output7522",
  "output7521",
  "output7520",
  "output7519",
  "output7518",
  "output7517",
  "output7516",
  "output7515",
  "output7514",
  "output7513",
  "output7512",
  "output7511",
  "output7510",
  "output7509",
  "output7508",
  "output7507",
  "output7506",
  "output7505",
  "output7504",
  "output7503",
  "output7502",
  "output7501",
  "output7500",
  "output7499",
  "output7498",
  "output7497",
  "output7496",
  "output7495",
  "output7494",
  "input7343",
]

# ECO SIZE
# At most 3% of the base's 55,617 standard-cell instances (54,273 logic and clock
# cells and 1,344 antenna diodes; fill excluded, and the flow places no taps).
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1668
