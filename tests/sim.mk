.PHONY: test-scan-engine test-scan-top test-latency-gate test-xprop test-reset-crossing prove-engine

# scan shift through every chain, on the placed netlists
test-scan-engine: place-engine
	tests/scan/run.sh engine

test-scan-top: top-place
	tests/scan/run.sh top

# the directed latency test on the routed netlists of both levels, which it
# takes as the flat timing report does
test-latency-gate:
	tests/latency/run.sh gate

# no unknown control output after reset, on the rtl
test-xprop:
	tests/xprop/run.sh

# no flop with an asynchronous clear is read by the other clock domain, on
# the rtl
test-reset-crossing: kit
	tests/reset/run.sh

# a hold never finds the build's spare beside a free slot, and neither stale
# divider results nor the contents of free slots change an output of the build
prove-engine:
	tests/formal/run.sh
