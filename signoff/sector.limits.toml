kind = "block"
kit = "ihp-sg13g2"
cells = 90000                  # twice the 45,000 cells synthesized at RTL freeze (SEARCH_WIDTH 16)

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top level takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# CLOCKS, scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# OUTLINE, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"        # 2,317.92 x 846.72 um, from the 52% starting utilization
max = 1962700
