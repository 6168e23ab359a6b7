report_dir ?= build/report

.PHONY: report-antenna test-report-antenna

# the kit's antenna rules with no diode credit, on the top's GDS (about 10 minutes)
report-antenna:
	@mkdir -p $(report_dir)
	flow/report/antenna.sh 2>&1 | tee $(report_dir)/antenna.txt

test-report-antenna:
	tests/report/antenna.sh
