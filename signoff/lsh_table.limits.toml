# Hash-table partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size corrected from the trial synthesis at QUERY_DEPTH 3 (about 8,600 cells); twice that
cells = 17200

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Partition outline, fixed at RTL freeze from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 850453
