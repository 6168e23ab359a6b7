clock_groups_dir := build/report
clock_groups_openroad = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

.PHONY: report-clock-groups test-report-clock-groups

# one session a corner, then the tables and the check over all three
report-clock-groups: kit
	@mkdir -p $(clock_groups_dir)
	@status=0; \
	for corner in slow typ fast; do \
	  env REPORT_CORNER=$$corner REPORT_DIR=$(clock_groups_dir) $(clock_groups_openroad) flow/report/clock_groups.tcl 2>&1 \
	    | tee $(clock_groups_dir)/clock_groups_$$corner.log || status=1; \
	  env REPORT_DIR=$(clock_groups_dir) python3 flow/report/clock_groups.py $$corner \
	    > $(clock_groups_dir)/clock_groups_$$corner.txt || status=1; \
	done; \
	env REPORT_DIR=$(clock_groups_dir) python3 flow/report/clock_groups.py | tee $(clock_groups_dir)/clock_groups.txt || status=1; \
	exit $$status

test-report-clock-groups: kit
	tests/report/clock_groups.sh
