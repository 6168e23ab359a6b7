check_targets = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit flow/check/targets.tcl

.PHONY: check-targets-engine check-targets-top test-check-targets

# the partition as CI builds it, through global placement and scan stitching
check-targets-engine: gpl-engine
	TARGETS_DB=$(ENGINE)/4_gpl.odb $(check_targets)

check-targets-top: top-place
	TARGETS_DB=$(TOP_DIR)/3_3_detail_place.odb $(check_targets)

test-check-targets: gpl-engine top-place
	tests/check/run.sh
