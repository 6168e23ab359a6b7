include = "signoff/kampar_edt.limits.toml"
design = "designs/kampar_edt.json"
patience = 4

[vars]
top_dir = "build/kampar_edt"

[files]
synth = "build/kampar_edt/synth/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kampar_edt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kampar_edt.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "kampar_engine"
lef = "$top_dir/engine_views/kampar_engine.lef"
gds = "$top_dir/engine_views/6_final.gds"
lib = { slow = "$top_dir/engine_views/kampar_engine_slow.lib", typical = "$top_dir/engine_views/kampar_engine_typ.lib", fast = "$top_dir/engine_views/kampar_engine_fast.lib" }

# margin goals of release 1.3, tighter than the specification's limits so
# that the top keeps its timing through a re-extraction or a small ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.03

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL declares the ports with outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by two flops without asynchronous clear"

[[allow]]
what = "unread_input"
names = ["edge_data[6]", "edge_data[14]", "edge_data[22]", "edge_data[30]", "edge_data[38]", "edge_data[46]", "edge_data[54]", "edge_data[62]"]
reason = "bit 6 of every edge pixel byte is reserved and ignored (Kampar-EDT interface, Edge stream)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored, every register being one 32-bit word (Kampar-EDT interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the only writable fields are CTRL bit 0 and ERROR bits 1:0, so data bits 31:2 and the strobes of bytes 1 to 3 change nothing (Kampar-EDT interface, AXI4-Lite registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY (Kampar-EDT interface, AXI4-Lite registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "these bits are 0 in every register: ID is 0x4B454454 and no other register has a field above bit 23 (Kampar-EDT interface, AXI4-Lite registers)"
