correlation_report_dir = $(or $(REPORT_DIR),build/report)
correlation_engine_slow = $(or $(ENGINE_LIB_SLOW),build/kampar_edt/engine_views/kampar_engine_slow.lib)
correlation_engine_fast = $(or $(ENGINE_LIB_FAST),build/kampar_edt/engine_views/kampar_engine_fast.lib)
correlation_openroad = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

# level, mode and order of each session: the top in both orders on the same
# database, the partition in the order of its frozen flow
correlation_sessions = kampar_edt:func:sdc_first kampar_edt:func:spef_first \
  kampar_edt:shift:sdc_first kampar_edt:shift:spef_first \
  kampar_engine:func:sdc_first kampar_engine:shift:sdc_first

# the partition's flow reads its constraints before the parasitics and must
# stay as released, so it gets a bound of its own
CORRELATION_BOUND ?= 0.02
CORRELATION_ENGINE_BOUND ?= 0.02

# The partition's finish stage times with test_mode and scan_en free, which
# adds scan enable checks that sign-off does not make. held times it with
# the mode's values, as the top's finish stage does.
CORRELATION_ENGINE_CONTROLS ?= held

.PHONY: report-correlation test-correlation

# flow final timing against sign-off, endpoint by endpoint; the comparison
# runs even when a session fails, and then fails on its missing files
report-correlation: kit
	@mkdir -p $(correlation_report_dir)/correlation
	@status=0; \
	for session in $(correlation_sessions); do \
	  IFS=: read -r level mode order <<< "$$session"; \
	  controls=$$([ $$level = kampar_engine ] && echo $(CORRELATION_ENGINE_CONTROLS) || true); \
	  env REPORT_DIR=$(correlation_report_dir) CORRELATION_LEVEL=$$level CORRELATION_MODE=$$mode CORRELATION_ORDER=$$order \
	    CORRELATION_SCAN_CONTROLS=$$controls \
	    ENGINE_LIB_SLOW=$(correlation_engine_slow) ENGINE_LIB_FAST=$(correlation_engine_fast) \
	    $(correlation_openroad) flow/report/correlation.tcl 2>&1 \
	    | tee $(correlation_report_dir)/correlation/$$level.$$mode.$$order.log || status=1; \
	done; \
	env REPORT_DIR=$(correlation_report_dir) python3 flow/report/correlation.py \
	  --check kampar_edt:spef_first --check kampar_engine:sdc_first --show kampar_edt:sdc_first \
	  $(if $(CORRELATION_TOP_SIGNOFF),--top-signoff $(CORRELATION_TOP_SIGNOFF)) \
	  --bound $(CORRELATION_BOUND) --engine-bound $(CORRELATION_ENGINE_BOUND) \
	  | tee $(correlation_report_dir)/correlation.txt || status=1; \
	exit $$status

test-correlation:
	tests/report/correlation.sh
