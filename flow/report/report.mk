report_dir := build/report
report_sta = sta -no_init -no_splash -threads 2 -exit
report_openroad = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit

.PHONY: report report-flat-timing report-clock-skew report-utilization report-ir-drop report-channels \
        report-latency report-scan test-report

# every report, each run even when one before it fails
report:
	@status=0; \
	for target in report-flat-timing report-clock-skew report-clock-groups report-correlation report-utilization report-ir-drop \
	  report-channels report-latency report-scan report-antenna report-handoff-sdc; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the top linked with every partition's netlist, setup at slow and hold at fast
report-flat-timing: kit
	@mkdir -p $(report_dir)
	@status=0; \
	for corner in slow fast; do \
	  env REPORT_CORNER=$$corner $(report_sta) flow/report/flat_timing.tcl 2>&1 | tee $(report_dir)/flat_timing_$$corner.txt || status=1; \
	done; \
	exit $$status

# reads the clock arrival tables that report-flat-timing leaves
report-clock-skew:
	@mkdir -p $(report_dir)
	python3 flow/report/clock_skew.py | tee $(report_dir)/clock_skew.txt

report-utilization:
	@mkdir -p $(report_dir)
	@status=0; \
	for level in kampar_engine kampar_edt; do \
	  env REPORT_LEVEL=$$level $(report_openroad) flow/report/utilization.tcl 2>&1 | tee $(report_dir)/utilization_$$level.txt || status=1; \
	done; \
	exit $$status

report-ir-drop:
	@mkdir -p $(report_dir)
	python3 flow/report/ir_drop.py | tee $(report_dir)/ir_drop.txt

report-channels:
	@mkdir -p $(report_dir)
	$(report_openroad) flow/report/channels.tcl 2>&1 | tee $(report_dir)/channels.txt

# both runs, and the report even when one of them fails
report-latency:
	@mkdir -p $(report_dir)
	@status=0; \
	$(MAKE) --no-print-directory test-latency || status=1; \
	$(MAKE) --no-print-directory test-latency-gate || status=1; \
	python3 flow/report/latency.py | tee $(report_dir)/latency.txt || status=1; \
	exit $$status

# scan shift through every chain of the routed databases of both levels
report-scan:
	@mkdir -p $(report_dir)
	@status=0; \
	for level in engine top; do \
	  tests/scan/run.sh $$level routed 2>&1 | tee $(report_dir)/scan_$$level.txt || status=1; \
	done; \
	exit $$status

# each report fails on a deliberately bad input
test-report: kit
	@status=0; \
	tests/report/run.sh || status=1; \
	$(MAKE) --no-print-directory test-report-clock-groups || status=1; \
	$(MAKE) --no-print-directory test-correlation || status=1; \
	$(MAKE) --no-print-directory test-report-antenna || status=1; \
	$(MAKE) --no-print-directory test-report-handoff-sdc || status=1; \
	exit $$status
