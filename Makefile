SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

STAGE := flow/common/stage.sh
OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 8 -exit
YOSYS := yosys

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/RM_IHPSG13_2P_256x32_c2_bm_bist*)
KIT_STAMP := build/kit/logs/setup.log.sha256

RTL_PKG := rtl/kampar_pkg.sv
ENGINE_RTL = $(RTL_PKG) $(sort $(wildcard rtl/kampar_engine*.sv)) rtl/kampar_sram_256x32.sv rtl/kampar_clock_gate.sv
TOP_RTL = $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc_delay.script flow/synth/abc.constr flow/kit/guard.tcl
FLOW_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/region.tcl flow/kit/guard.tcl

ENGINE := build/kampar_engine
ENGINE_SDC := constraints/kampar_engine.func.sdc
TOP_SYNTH := build/kampar_edt/synth

.PHONY: kit test-kit synth-engine synth-top floorplan-engine pdn-engine gpl-engine place-engine \
        cts-engine grt-engine route-engine eco-engine finish-engine views-engine \
        early-engine early-top ci clean-engine test-model test-latency function-engine function-top report-interclock pictures signoff release

# kit

kit:
	@$(STAGE) kit build/kit/logs/setup.log --out build/kit/lef/sg13g2_tech.lef \
	  flow/kit/setup.sh $(PLATFORM) $(SRAM_VIEWS) -- flow/kit/setup.sh build/kit

test-kit: kit
	tests/kit/run.sh

# synthesis

synth-engine: kit
	@$(STAGE) synth-engine $(ENGINE)/logs/1_synth.log --out $(ENGINE)/1_synth.v \
	  $(KIT_STAMP) $(SYNTH_SCRIPTS) $(ENGINE_RTL) -- \
	  env SYNTH_TOP=kampar_engine SYNTH_FILES="$(ENGINE_RTL)" SYNTH_NETLIST=$(ENGINE)/1_synth.v \
	  SYNTH_REPORTS=$(ENGINE)/reports $(YOSYS) -c flow/synth/synth.tcl

synth-top: kit
	@$(STAGE) synth-top $(TOP_SYNTH)/logs/1_synth.log --out $(TOP_SYNTH)/1_synth.v \
	  $(KIT_STAMP) $(SYNTH_SCRIPTS) $(TOP_RTL) -- \
	  env SYNTH_TOP=kampar_edt SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=kampar_engine SYNTH_KEEP=kampar_keep_buffer \
	  SYNTH_NETLIST=$(TOP_SYNTH)/1_synth.v SYNTH_REPORTS=$(TOP_SYNTH)/reports $(YOSYS) -c flow/synth/synth.tcl

# partition through placement

floorplan-engine: synth-engine
	@$(STAGE) floorplan-engine $(ENGINE)/logs/2_floorplan.log --out $(ENGINE)/2_floorplan.odb \
	  $(KIT_STAMP) $(FLOW_COMMON) flow/engine/floorplan.tcl $(ENGINE_SDC) $(ENGINE)/1_synth.v -- \
	  $(OPENROAD) flow/engine/floorplan.tcl

pdn-engine: floorplan-engine
	@$(STAGE) pdn-engine $(ENGINE)/logs/3_pdn.log --out $(ENGINE)/3_pdn.odb \
	  $(FLOW_COMMON) flow/engine/pdn.tcl $(ENGINE)/2_floorplan.odb -- \
	  $(OPENROAD) flow/engine/pdn.tcl

gpl-engine: pdn-engine
	@$(STAGE) gpl-engine $(ENGINE)/logs/4_gpl.log --out $(ENGINE)/4_gpl.odb \
	  $(FLOW_COMMON) flow/engine/gpl.tcl flow/engine/loop_region.tcl $(ENGINE_SDC) $(ENGINE)/3_pdn.odb -- \
	  $(OPENROAD) flow/engine/gpl.tcl

place-engine: gpl-engine
	@$(STAGE) place-engine $(ENGINE)/logs/5_place.log --out $(ENGINE)/5_place.odb \
	  $(FLOW_COMMON) flow/engine/place.tcl $(ENGINE_SDC) $(ENGINE)/4_gpl.odb -- \
	  $(OPENROAD) flow/engine/place.tcl

# partition from the clock tree to its hand-off views

cts-engine: place-engine
	@$(STAGE) cts-engine $(ENGINE)/logs/5_1_cts.log --out $(ENGINE)/5_1_cts.odb \
	  $(FLOW_COMMON) flow/engine/cts.tcl $(ENGINE_SDC) $(ENGINE)/5_place.odb -- \
	  $(OPENROAD) flow/engine/cts.tcl

grt-engine: cts-engine
	@$(STAGE) grt-engine $(ENGINE)/logs/5_2_grt.log --out $(ENGINE)/5_2_grt.odb \
	  $(FLOW_COMMON) flow/engine/grt.tcl $(ENGINE_SDC) $(ENGINE)/5_1_cts.odb -- \
	  $(OPENROAD) flow/engine/grt.tcl

route-engine: grt-engine
	@$(STAGE) route-engine $(ENGINE)/logs/5_3_route.log --out $(ENGINE)/5_3_route.odb \
	  $(FLOW_COMMON) flow/engine/route.tcl $(ENGINE)/5_2_grt.odb -- \
	  $(OPENROAD) flow/engine/route.tcl

# repair on parasitics extracted from the routed database in a session of its
# own, twice: the second round takes what the first round's routing moved
eco-engine: route-engine
	@$(STAGE) extract-engine $(ENGINE)/logs/5_4_extract.log \
	  --out $(ENGINE)/5_3_route_slow.spef --out $(ENGINE)/5_3_route_fast.spef \
	  $(FLOW_COMMON) flow/engine/extract.tcl $(ENGINE_SDC) $(ENGINE)/5_3_route.odb -- \
	  env EXTRACT_STAGE=5_3_route $(OPENROAD) flow/engine/extract.tcl
	@$(STAGE) eco-engine $(ENGINE)/logs/5_4_eco.log --out $(ENGINE)/5_4_eco.odb \
	  $(FLOW_COMMON) flow/engine/eco.tcl $(ENGINE_SDC) $(ENGINE)/5_3_route.odb \
	  $(ENGINE)/5_3_route_slow.spef $(ENGINE)/5_3_route_fast.spef -- \
	  env ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco $(OPENROAD) flow/engine/eco.tcl
	@$(STAGE) extract-engine-2 $(ENGINE)/logs/5_5_extract.log \
	  --out $(ENGINE)/5_4_eco_slow.spef --out $(ENGINE)/5_4_eco_fast.spef \
	  $(FLOW_COMMON) flow/engine/extract.tcl $(ENGINE_SDC) $(ENGINE)/5_4_eco.odb -- \
	  env EXTRACT_STAGE=5_4_eco $(OPENROAD) flow/engine/extract.tcl
	@$(STAGE) eco-engine-2 $(ENGINE)/logs/5_5_eco.log --out $(ENGINE)/5_5_eco.odb \
	  $(FLOW_COMMON) flow/engine/eco.tcl $(ENGINE_SDC) $(ENGINE)/5_4_eco.odb \
	  $(ENGINE)/5_4_eco_slow.spef $(ENGINE)/5_4_eco_fast.spef -- \
	  env ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco $(OPENROAD) flow/engine/eco.tcl

STACK_GDS := build/kit/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
STACK_LEF := build/kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

finish-engine: eco-engine
	@$(STAGE) finish-engine $(ENGINE)/logs/6_final.log --out $(ENGINE)/6_final.odb --out $(ENGINE)/6_final.v \
	  --out $(ENGINE)/6_final.def --out $(ENGINE)/6_final.spef \
	  --out $(ENGINE)/6_final_slow.spef --out $(ENGINE)/6_final_fast.spef \
	  $(FLOW_COMMON) flow/engine/finish.tcl $(ENGINE_SDC) $(ENGINE)/5_5_eco.odb -- \
	  $(OPENROAD) flow/engine/finish.tcl
	@$(STAGE) gds-engine $(ENGINE)/logs/6_gds.log --out $(ENGINE)/6_final.gds \
	  $(KIT_STAMP) flow/engine/stream.py $(ENGINE)/6_final.def -- \
	  $(PYTHON_EXE) flow/engine/stream.py kampar_engine $(ENGINE)/6_final.def $(ENGINE)/6_final.gds build/kit/sg13g2.lyt \
	  $(abspath build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef $(STACK_LEF)) -- \
	  build/kit/gds/sg13g2_stdcell.gds $(STACK_GDS)

# one openroad session for each corner's timing view
views-engine: finish-engine
	@$(STAGE) abstract-engine $(ENGINE)/logs/7_abstract.log --out $(ENGINE)/kampar_engine.lef \
	  flow/common/kit.tcl flow/engine/abstract.tcl $(ENGINE)/6_final.odb -- \
	  $(OPENROAD) flow/engine/abstract.tcl
	@for corner in slow typ fast; do \
	  $(STAGE) views-engine-$$corner $(ENGINE)/logs/7_views_$$corner.log --out $(ENGINE)/kampar_engine_$$corner.lib \
	    $(FLOW_COMMON) flow/engine/views.tcl $(ENGINE_SDC) $(ENGINE)/6_final.odb \
	    $(ENGINE)/6_final.spef $(ENGINE)/6_final_slow.spef $(ENGINE)/6_final_fast.spef -- \
	    env VIEW_CORNER=$$corner $(OPENROAD) flow/engine/views.tcl; \
	done

# constraints against the specification's limits, before routing

early-engine: gpl-engine
	signoff run signoff/kampar_engine.toml --early $(ENGINE)/4_gpl.odb --out $(ENGINE)/early

early-top: synth-top
	signoff run signoff/kampar_edt.toml --early $(TOP_SYNTH)/1_synth.v --out $(TOP_SYNTH)/early

# small copies of the layout pictures for the documents
pictures:
	convert build/kampar_edt/reports/6_final.png -resize 800x -colors 64 doc/images/kampar_edt_route.png
	convert $(ENGINE)/reports/6_final.png -resize 800x -colors 64 doc/images/kampar_engine_route.png
	convert build/kampar_edt/reports/layout.png -resize 600x -colors 64 doc/images/kampar_edt_place.png
	convert build/kampar_edt/reports/congestion.png -resize 600x -colors 64 doc/images/kampar_edt_congestion.png
	convert $(ENGINE)/reports/5_place.png -resize 600x -colors 64 doc/images/kampar_engine_place.png

# continuous integration: the README's test command

test-model:
	python3 tests/model/test_model.py

test-latency:
	tests/latency/run.sh

function-engine:
	signoff run signoff/kampar_engine.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/kampar_engine.function

function-top:
	signoff run signoff/kampar_edt.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/kampar_edt.function

ci: test-model test-kit test-latency test-xprop test-reset-crossing prove-engine function-engine function-top gpl-engine check-targets-engine \
    early-engine early-top test-scan-engine

# clk to axi_clk paths of the placed top, with the port skew in the uncertainty
report-interclock: top-place
	for corner in slow fast; do \
	  CROSSING_CORNER=$$corner TOP_DIR=build/kampar_edt ENGINE_LIB=$(ENGINE_DIR)/kampar_engine_$$corner.lib \
	  openroad -no_init -no_splash -threads 2 -exit flow/report/interclock.tcl \
	  | tee build/kampar_edt/reports/interclock_$$corner.txt; \
	done

clean-engine:
	rm -rf $(ENGINE)

# both levels to GDS, their sign-off runs, the hand-off views and the
# project's reports, which read the hand-off; every step runs, and the target
# fails if any step failed. The partition's sign-off runs beside the top's
# flow, which reads only its views.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-engine || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/kampar_engine.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/kampar_engine \
	  > build/signoff/kampar_engine.log 2>&1 & engine=$$!; \
	$(MAKE) --no-print-directory top-finish || status=1; \
	wait $$engine || status=1; \
	cat build/signoff/kampar_engine.log; \
	signoff run signoff/kampar_edt.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/kampar_edt || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory report || status=1; \
	exit $$status

# the same, with the release bars: nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

-include flow/top/top.mk
-include flow/report/report.mk
-include flow/report/clock_groups.mk
-include flow/report/correlation.mk
-include flow/report/antenna.mk
-include flow/report/handoff_sdc.mk
-include flow/handoff/handoff.mk
-include flow/check/targets.mk
-include tests/sim.mk
