include = "signoff/kampar_engine.limits.toml"
design = "designs/kampar_engine.json"

[files]
synth = "build/kampar_engine/1_synth.v"
odb = "build/kampar_engine/6_final.odb"
gds = "build/kampar_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kampar_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kampar_engine.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL declares the ports with outputs tied low"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# partition port budgets, derived in the Kampar-EDT plan (Partition port budgets)
[[timing.port]]
name = ["rd_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rd_req_ready", "wr_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["rd_req_*", "wr_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["seq_*", "rst_n", "engine_id*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["bist_*", "test_mode", "scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["rd_data[6]", "rd_data[7]", "rd_data[22]", "rd_data[23]", "rd_data[38]", "rd_data[39]", "rd_data[54]", "rd_data[55]"]
reason = "bits 7:6 of every pixel are zero in each tile-buffer format (Kampar-EDT plan, Tile buffer), so the engine never reads them"

# the partition's own bench, at its ports, with stops, late read data and BIST
[[extra_bench]]
top = "kampar_engine_tb"
files = ["tests/engine/kampar_engine_tb.sv"]
plusargs = ["+engine=0 +seed=4", "+engine=1 +seed=1 +stress=1", "+engine=2 +seed=2 +stress=2", "+engine=3 +seed=3 +stress=1"]

# margin goals of release 1.2, tighter than the specification's limits so
# that the partition keeps its timing through a re-extraction or a small ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# cells and the two stack macros (702.83 x 136.97 um each) over the core
[[goal]]
figure = "utilization"
value = "(cell_area_um2 + 192533.3) / core_area_um2"
min = 0.555
max = 0.565
