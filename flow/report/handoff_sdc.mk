handoff_sdc_dir = $(or $(REPORT_DIR),build/report)/handoff_sdc
handoff_sdc_sta = sta -no_init -no_splash -threads 2 -exit

.PHONY: report-handoff-sdc test-report-handoff-sdc

# each hand-off SDC in a timer session of its own with only the hand-off and
# the kit's Liberty, against sign-off's worst slacks of its level, mode and corner
report-handoff-sdc: kit
	@mkdir -p $(handoff_sdc_dir)
	@status=0; \
	for level in kampar_engine kampar_edt; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      env REPORT_LEVEL=$$level REPORT_MODE=$$mode REPORT_CORNER=$$corner $(handoff_sdc_sta) flow/report/handoff_sdc.tcl \
	        > $(handoff_sdc_dir)/$$level.$$mode.$$corner.txt 2>&1 || status=1; \
	      tail -n 1 $(handoff_sdc_dir)/$$level.$$mode.$$corner.txt; \
	    done; \
	  done; \
	done; \
	exit $$status

test-report-handoff-sdc: kit
	tests/report/handoff_sdc.sh
