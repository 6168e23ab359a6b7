include = "signoff/kampar_edt.limits.toml"
design = "designs/kampar_edt.json"
patience = 4

[files]
synth = "build/kampar_edt/synth/1_synth.v"
odb = "build/kampar_edt/6_final.odb"
gds = "build/kampar_edt/6_final.gds"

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
lef = "build/kampar_edt/engine_views/kampar_engine.lef"
gds = "build/kampar_edt/engine_views/6_final.gds"
lib = { slow = "build/kampar_edt/engine_views/kampar_engine_slow.lib", typical = "build/kampar_edt/engine_views/kampar_engine_typ.lib", fast = "build/kampar_edt/engine_views/kampar_engine_fast.lib" }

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
