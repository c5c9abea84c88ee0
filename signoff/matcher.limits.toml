kind = "block"
kit = "ihp-sg13g2"
cells = 44000                  # twice the top's own 22,000 cells synthesized at RTL freeze

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each sector takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.35               # 136 MHz
uncertainty_ns = [0.05, 0.221] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_hit"]
modes = ["func"]
period_ns = 14.7               # clk_core / 2
uncertainty_ns = [0.05, 0.441]

[[timing.clock]]
name = ["clk_bx"]
modes = ["func"]
period_ns = 29.4               # clk_core / 4
uncertainty_ns = [0.05, 0.882]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 100.0              # 10 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 3.0]

# CLOCKS, scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS, functional mode
[[timing.port]]
name = ["hit_*"]               # west edge, from the link deframers
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["trk_*"]               # east edge, to track fit across the readout channel
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
load_ff = 30.0

[[timing.port]]
name = ["bx_*"]                # north edge, trigger link
modes = ["func"]
input_pct = [40.0, 40.0]       # bx_bcr changes 40% into the bunch, at the earliest and the latest
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_*"]              # south edge, register ring
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# PORTS, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# PORTS, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_triplets_per_bunch"   # FIGURE triplets_per_bunch of the workload run
min = 4.0

# OUTLINE, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"        # 2,820.48 x 3,530.52 um, from the 54% starting utilization
max = 9957800
