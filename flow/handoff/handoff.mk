HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP := build/kampar_edt
OPENROAD_TOP := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
handoff_sta = sta -no_init -no_splash -threads 4 -exit

# corner of the hand-off and sign-off's name for it
handoff_corners = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: handoff handoff-sdc-kampar_engine handoff-sdc-kampar_edt

# block views for chip integration, from the routed top and partition
handoff: views-engine top-finish
	@mkdir -p $(HANDOFF)
	@flow/common/stage.sh handoff-abstract $(HANDOFF)/logs/abstract.log --out $(HANDOFF)/kampar_edt.lef \
	  flow/common/kit.tcl flow/handoff/abstract.tcl $(HANDOFF_TOP)/6_final.odb -- \
	  env HANDOFF_DIR=$(HANDOFF) $(OPENROAD_TOP) flow/handoff/abstract.tcl
	@for corner in slow typ fast; do \
	  flow/common/stage.sh handoff-views-$$corner $(HANDOFF)/logs/views_$$corner.log --out $(HANDOFF)/kampar_edt_$$corner.lib \
	    flow/common/kit.tcl flow/common/checks.tcl flow/top/constraints.tcl flow/handoff/views.tcl constraints/kampar_edt.func.sdc \
	    $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/6_final_slow.spef \
	    $(HANDOFF_TOP)/6_final_fast.spef $(ENGINE)/kampar_engine_$$corner.lib -- \
	    env VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(OPENROAD_TOP) flow/handoff/views.tcl || exit 1; \
	done
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/kampar_edt.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/kampar_edt.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/kampar_edt.spef
	cp $(HANDOFF_TOP)/6_final_slow.spef $(HANDOFF)/kampar_edt_slow.spef
	cp $(HANDOFF_TOP)/6_final_fast.spef $(HANDOFF)/kampar_edt_fast.spef
	cp $(ENGINE)/6_final.gds $(HANDOFF)/kampar_engine.gds
	cp $(ENGINE)/kampar_engine.lef $(ENGINE)/kampar_engine_slow.lib $(ENGINE)/kampar_engine_typ.lib \
	  $(ENGINE)/kampar_engine_fast.lib $(HANDOFF)/
	cp $(ENGINE)/6_final.v $(HANDOFF)/kampar_engine.v
	cp $(ENGINE)/6_final.spef $(HANDOFF)/kampar_engine.spef
	cp $(ENGINE)/6_final_slow.spef $(HANDOFF)/kampar_engine_slow.spef
	cp $(ENGINE)/6_final_fast.spef $(HANDOFF)/kampar_engine_fast.spef
	rm -f $(HANDOFF)/*.sdc
	@$(MAKE) --no-print-directory handoff-sdc-kampar_engine handoff-sdc-kampar_edt
	cd $(HANDOFF) && sha256sum *.gds *.lef *.lib *.v *.spef *.sdc > MANIFEST.sha256

# The committed constraints take their port budgets from sign-off's helper
# when they are read, so the hand-off carries them as sign-off resolved them
# instead: one file for each mode and corner, read against the hand-off's
# netlist and written in the Liberty's units.
handoff-sdc-kampar_engine handoff-sdc-kampar_edt: handoff-sdc-%: kit
	@mkdir -p $(HANDOFF)
	@for mode in func shift; do \
	  for pair in $(handoff_corners); do \
	    corner=$${pair%%:*}; \
	    effective=$(HANDOFF_SIGNOFF)/$*/timing/$$mode/$${pair#*:}/effective.sdc; \
	    flow/common/stage.sh handoff-sdc-$*-$$mode-$$corner $(HANDOFF)/logs/sdc_$*_$${mode}_$$corner.log \
	      --out $(HANDOFF)/$*.$$mode.$$corner.sdc \
	      flow/common/kit.tcl flow/handoff/sdc.tcl $$effective $(HANDOFF)/$*.v \
	      $(if $(filter kampar_edt,$*),$(HANDOFF)/kampar_engine_$$corner.lib) -- \
	      env HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=$* HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_EFFECTIVE_SDC=$$effective $(handoff_sta) flow/handoff/sdc.tcl || exit 1; \
	  done; \
	done
