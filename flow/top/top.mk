TOP_DIR ?= build/kampar_edt
TOP_NETLIST ?= $(TOP_DIR)/synth/1_synth.v
ENGINE_DIR ?= build/kampar_engine
ENGINE_LEF ?= $(ENGINE_DIR)/kampar_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_DIR)/kampar_engine_slow.lib

top_openroad = env TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) ENGINE_LEF=$(ENGINE_LEF) \
  ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4
top_kit = build/kit/logs/setup.log.sha256 flow/common/kit.tcl flow/common/checks.tcl flow/kit/guard.tcl
top_logs = $(TOP_DIR)/logs

.PHONY: top-floorplan top-pdn top-place top-timing top-global-route top-placed

top-floorplan: synth-top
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
