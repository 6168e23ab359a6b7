TOP_DIR ?= build/kampar_edt
TOP_NETLIST ?= $(TOP_DIR)/synth/1_synth.v
ENGINE_DIR ?= build/kampar_engine

# The top is built on its own copy of the partition's views, so that a later
# partition run cannot change them under a running top stage.
ENGINE_VIEWS ?= $(TOP_DIR)/engine_views
engine_view_files = kampar_engine.lef kampar_engine_slow.lib kampar_engine_typ.lib kampar_engine_fast.lib 6_final.gds
ENGINE_LEF ?= $(ENGINE_VIEWS)/kampar_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/kampar_engine_slow.lib
ENGINE_LIB_TYP ?= $(ENGINE_VIEWS)/kampar_engine_typ.lib
ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/kampar_engine_fast.lib
ENGINE_GDS ?= $(ENGINE_VIEWS)/6_final.gds

TOP_ANTENNA_ROUNDS ?= 3

top_openroad = env TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) ENGINE_LEF=$(ENGINE_LEF) TOP_ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS) \
  ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4
top_kit = build/kit/logs/setup.log.sha256 flow/common/kit.tcl flow/common/checks.tcl flow/kit/guard.tcl
top_logs = $(TOP_DIR)/logs

.PHONY: top-engine-views top-floorplan top-pdn top-place top-timing top-global-route top-placed top-cts top-route top-eco top-finish

top-engine-views:
	@mkdir -p $(ENGINE_VIEWS)
	@flow/common/stage.sh top-engine-views $(top_logs)/2_0_engine_views.log \
	  $(addprefix --out $(ENGINE_VIEWS)/,$(engine_view_files)) $(addprefix $(ENGINE_DIR)/,$(engine_view_files)) \
	  -- cp -v $(addprefix $(ENGINE_DIR)/,$(engine_view_files)) $(ENGINE_VIEWS)/
	@cd $(ENGINE_VIEWS) && sha256sum $(engine_view_files) > SHA256SUMS

top-floorplan: synth-top top-engine-views
	@flow/common/stage.sh top-floorplan $(top_logs)/2_1_floorplan.log --out $(TOP_DIR)/2_1_floorplan.odb \
	  flow/common/scan.tcl $(TOP_NETLIST) $(ENGINE_LEF) $(top_kit) flow/top/floorplan.tcl \
	  -- $(top_openroad) flow/top/floorplan.tcl

top-pdn: top-floorplan
	@flow/common/stage.sh top-pdn $(top_logs)/2_2_pdn.log --out $(TOP_DIR)/2_2_pdn.odb \
	  $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl flow/common/checks.tcl \
	  -- $(top_openroad) flow/top/pdn.tcl

top-place: top-pdn
	@flow/common/stage.sh top-place $(top_logs)/3_place.log --out $(TOP_DIR)/3_3_detail_place.odb \
	  $(TOP_DIR)/2_2_pdn.odb $(ENGINE_LIB_SLOW) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/report.tcl \
	  -- $(top_openroad) flow/top/place.tcl

top-timing: top-place
	@flow/common/stage.sh top-timing $(top_logs)/3_timing_slow.log --out $(TOP_DIR)/reports/timing_place_slow.txt \
	  $(TOP_DIR)/3_3_detail_place.odb $(ENGINE_LIB_SLOW) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/timing.tcl \
	  -- $(top_openroad) flow/top/timing.tcl

# first global route of the top, for the spine's congestion
top-global-route: top-place
	@flow/common/stage.sh top-global-route $(top_logs)/3_4_global_route.log --out $(TOP_DIR)/3_4_global_route.odb \
	  $(TOP_DIR)/3_3_detail_place.odb flow/top/global_route.tcl flow/top/heatmap.py \
	  -- $(top_openroad) flow/top/global_route.tcl

top-placed: top-timing top-global-route

# clock trees for clk and axi_clk, then setup and hold repair on propagated clocks
top-cts: top-place
	@flow/common/stage.sh top-cts $(top_logs)/4_1_cts.log --out $(TOP_DIR)/4_1_cts.odb \
	  $(TOP_DIR)/3_3_detail_place.odb $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/cts.tcl flow/top/report.tcl flow/top/constraints.tcl flow/top/repair.tcl \
	  -- $(top_openroad) flow/top/cts.tcl

top-route: top-cts
	@flow/common/stage.sh top-grt $(top_logs)/5_1_grt.log --out $(TOP_DIR)/5_1_grt.odb \
	  $(TOP_DIR)/4_1_cts.odb $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/grt.tcl flow/top/report.tcl flow/top/constraints.tcl flow/top/repair.tcl \
	  -- $(top_openroad) flow/top/grt.tcl
	@flow/common/stage.sh top-drt $(top_logs)/5_2_route.log --out $(TOP_DIR)/5_2_route.odb \
	  $(TOP_DIR)/5_1_grt.odb flow/common/checks.tcl flow/top/route.tcl \
	  -- $(top_openroad) flow/top/route.tcl

# repair on parasitics extracted from the routed top, in a session of its own,
# twice: the second round takes what the first round's routing moved
eco_inputs = $(ENGINE_LIB_SLOW) $(ENGINE_LIB_TYP) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
  flow/top/eco.tcl flow/top/eco_lib.tcl flow/top/report.tcl flow/top/constraints.tcl flow/top/repair.tcl

top-eco: top-route
	@flow/common/stage.sh top-extract $(top_logs)/5_3_extract.log \
	  $(addprefix --out $(TOP_DIR)/5_2_route_,slow.spef typ.spef fast.spef) \
	  $(TOP_DIR)/5_2_route.odb $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/extract.tcl flow/top/constraints.tcl \
	  -- env EXTRACT_STAGE=5_2_route $(top_openroad) flow/top/extract.tcl
	@flow/common/stage.sh top-eco $(top_logs)/5_3_eco.log --out $(TOP_DIR)/5_3_eco.odb \
	  $(TOP_DIR)/5_2_route.odb $(addprefix $(TOP_DIR)/5_2_route_,slow.spef typ.spef fast.spef) $(eco_inputs) \
	  -- env ENGINE_LIB_TYP=$(ENGINE_LIB_TYP) ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(top_openroad) flow/top/eco.tcl
	@flow/common/stage.sh top-extract-2 $(top_logs)/5_4_extract.log \
	  $(addprefix --out $(TOP_DIR)/5_3_eco_,slow.spef typ.spef fast.spef) \
	  $(TOP_DIR)/5_3_eco.odb $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/extract.tcl flow/top/constraints.tcl \
	  -- env EXTRACT_STAGE=5_3_eco $(top_openroad) flow/top/extract.tcl
	@flow/common/stage.sh top-eco-2 $(top_logs)/5_4_eco.log --out $(TOP_DIR)/5_4_eco.odb \
	  $(TOP_DIR)/5_3_eco.odb $(addprefix $(TOP_DIR)/5_3_eco_,slow.spef typ.spef fast.spef) $(eco_inputs) \
	  -- env ENGINE_LIB_TYP=$(ENGINE_LIB_TYP) ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(top_openroad) flow/top/eco.tcl

top_gds_lefs = $(abspath build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
  build/kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ENGINE_LEF))
top_gds_files = build/kit/gds/sg13g2_stdcell.gds build/kit/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

top-finish: top-eco
	@flow/common/stage.sh top-final $(top_logs)/6_final.log --out $(TOP_DIR)/6_final.odb --out $(TOP_DIR)/6_final.v \
	  --out $(TOP_DIR)/6_final.def --out $(TOP_DIR)/6_final.spef \
	  --out $(TOP_DIR)/6_final_slow.spef --out $(TOP_DIR)/6_final_fast.spef \
	  $(TOP_DIR)/5_4_eco.odb $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $(top_kit) constraints/kampar_edt.func.sdc \
	  flow/top/finish.tcl flow/top/report.tcl flow/top/constraints.tcl flow/top/eco_lib.tcl \
	  -- $(top_openroad) flow/top/finish.tcl
	@flow/common/stage.sh top-gds $(top_logs)/6_gds.log --out $(TOP_DIR)/6_final.gds \
	  $(KIT_STAMP) flow/top/stream.py $(TOP_DIR)/6_final.def $(top_gds_files) $(ENGINE_GDS) -- \
	  $(PYTHON_EXE) flow/top/stream.py kampar_edt $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds build/kit/sg13g2.lyt \
	  $(top_gds_lefs) -- $(top_gds_files) -- kampar_engine $(ENGINE_GDS)
