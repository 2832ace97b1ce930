# Scan shift simulation of a stitched netlist

# SCAN_ODB takes a database or a netlist, by default the build's latest
# database, and SCAN_CHAINS the chain report beside it
SCAN_ODB ?=
SCAN_CHAINS ?=
# Set here and not taken from the environment, where an outer make of
# another build has exported its own, so that builds checked side by side
# never share a folder
SCAN_DIR := build/h_scan/$(BUILD_NAME)
export SCAN_DIR

.PHONY: scan-sim test-scan-sim

scan-sim:
	tests/scan/run.sh $(BUILD_NAME) "$(SCAN_ODB)" "$(SCAN_CHAINS)"

# The simulation must pass the clean netlist and fail two altered copies
test-scan-sim: scan-sim
	tests/scan/test_corrupt.sh $(BUILD_NAME)
