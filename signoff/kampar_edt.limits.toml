# Top level: tile buffer, ingest, output packer, pass sequencer, bank arbiter,
# AXI4-Lite registers, and four kampar_engine partitions.
# Targets: slow corner 1.08 V 125 C with 5% OCV, hold also at the fast corner.

kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # ceiling: twice the planned 12,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.94
uncertainty_ns = [0.05, 0.25]

# both clocks in scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# edge stream, detector adjacent
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# distance stream
[[timing.port]]
name = ["dist_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AXI4-Lite, fabric is far
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# other synchronous ports in functional mode (macro BIST port)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# throughput: one window from first load to last drain, at the pop-maximizing edge density
[[goal]]
figure = "bench_window_cycles"
max = 28000

# 3:2 top outline (3,487.68 x 2,324.70 um) around partitions at 56%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8108000
