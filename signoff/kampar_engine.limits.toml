# Envelope engine partition, placed four times in kampar_edt.
# Targets: slow corner 1.08 V 125 C with 5% OCV, hold also at the fast corner.

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the planned 14,000 placed cells

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# core clock, scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at 56% partition utilization on a 2:1 die (1,391.04 x 695.52 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 967500
