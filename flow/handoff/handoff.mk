HANDOFF := build/handoff
HANDOFF_TOP := build/kampar_edt
OPENROAD_TOP := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

.PHONY: handoff

# block views for chip integration, from the routed top and partition
handoff: views-engine top-finish
	@mkdir -p $(HANDOFF)
	@flow/common/stage.sh handoff-abstract $(HANDOFF)/logs/abstract.log --out $(HANDOFF)/kampar_edt.lef \
	  flow/common/kit.tcl flow/handoff/abstract.tcl $(HANDOFF_TOP)/6_final.odb -- \
	  $(OPENROAD_TOP) flow/handoff/abstract.tcl
	@for corner in slow typ fast; do \
	  flow/common/stage.sh handoff-views-$$corner $(HANDOFF)/logs/views_$$corner.log --out $(HANDOFF)/kampar_edt_$$corner.lib \
	    flow/common/kit.tcl flow/common/checks.tcl flow/top/constraints.tcl flow/handoff/views.tcl constraints/kampar_edt.func.sdc \
	    $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/6_final_slow.spef \
	    $(HANDOFF_TOP)/6_final_fast.spef $(ENGINE)/kampar_engine_$$corner.lib -- \
	    env VIEW_CORNER=$$corner $(OPENROAD_TOP) flow/handoff/views.tcl || exit 1; \
	done
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/kampar_edt.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/kampar_edt.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/kampar_edt.spef
	cp $(HANDOFF_TOP)/6_final_slow.spef $(HANDOFF)/kampar_edt_slow.spef
	cp $(HANDOFF_TOP)/6_final_fast.spef $(HANDOFF)/kampar_edt_fast.spef
	cp constraints/kampar_edt.func.sdc constraints/kampar_edt.shift.sdc $(HANDOFF)/
	cp constraints/kampar_engine.func.sdc constraints/kampar_engine.shift.sdc $(HANDOFF)/
	cp $(ENGINE)/6_final.gds $(HANDOFF)/kampar_engine.gds
	cp $(ENGINE)/kampar_engine.lef $(ENGINE)/kampar_engine_slow.lib $(ENGINE)/kampar_engine_typ.lib \
	  $(ENGINE)/kampar_engine_fast.lib $(HANDOFF)/
	cp $(ENGINE)/6_final.v $(HANDOFF)/kampar_engine.v
	cp $(ENGINE)/6_final.spef $(HANDOFF)/kampar_engine.spef
	cp $(ENGINE)/6_final_slow.spef $(HANDOFF)/kampar_engine_slow.spef
	cp $(ENGINE)/6_final_fast.spef $(HANDOFF)/kampar_engine_fast.spef
	cd $(HANDOFF) && sha256sum *.gds *.lef *.lib *.v *.spef *.sdc > MANIFEST.sha256
