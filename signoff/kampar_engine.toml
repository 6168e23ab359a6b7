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
