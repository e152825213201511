kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the estimate of about 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666              # 150 MHz speed grade
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.20]

# PORT BUDGETS
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fab_in*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "fab_out*"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT, LATENCY AND MEMORIES
[[goal]]
figure = "bench_subblock_cycles"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "frames_per_second"   # 1920x1080, 129,600 sub-blocks a frame
value = "1000.0 / (period_ns * bench_subblock_cycles * 129600 * 0.000001)"
min = 144.0

[[goal]]
figure = "macro_area_um2"      # nine 596.48 x 118.78 um SRAMs
min = 637000
max = 638300

# OUTLINE
# 1.5:1 at 46% utilization, fixed at RTL freeze: die 2337.12 x 1568.70 um
[[goal]]
figure = "die_area_um2"
min = 3660000
max = 3672000
