# Clock network power

# Limits of release 1.1: 60% of release 1.0's clock tree power (mW)
CLOCK_POWER_LIMIT_base = 12.7
CLOCK_POWER_LIMIT_final = 12.8
# 160 MHz grade: release 1.3's final revision scaled to 160 MHz (7.53 mW),
# and 10% over it
CLOCK_POWER_LIMIT_grade160 = 8.28
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_TABLE ?= build/so_$(BUILD_NAME)/power/instances.tsv
POWER_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_power.tcl

.PHONY: report-clock-power test-report-clock-power estimate-clock-power

# From sign-off's per-instance power of the workload run (needs a whole
# sign-off run in build/so_REV)
report-clock-power:
	$(POWER_RUN) ACU_POWER_ODB=$(abspath $(POWER_ODB)) ACU_POWER_TABLE=$(abspath $(POWER_TABLE)) \
		ACU_POWER_REPORT=$(BUILD_DIR)/reports/clock_power.txt \
		ACU_CLOCK_POWER_LIMIT=$(CLOCK_POWER_LIMIT_$(REV)) RUN_LOG_NAME_STEM=clock_power

# The report must fail a limit below the measured tree
test-report-clock-power:
	@if $(POWER_RUN) ACU_POWER_ODB=$(abspath $(POWER_ODB)) ACU_POWER_TABLE=$(abspath $(POWER_TABLE)) \
		ACU_POWER_REPORT=$(BUILD_DIR)/reports/clock_power_low.txt \
		ACU_CLOCK_POWER_LIMIT=1.0 RUN_LOG_NAME_STEM=clock_power_low >/dev/null 2>&1; then \
		echo "error: the clock power report passed a limit of 1 mW"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD_DIR)/reports/clock_power_low.txt
	@echo "clock power report failed the 1 mW limit, as it must"

# Estimate of a tree before routing, typical corner, placement parasitics,
# with the activity of an earlier sign-off run
ACTIVITY ?= build/so_$(BUILD_NAME)/activity/activity.tcl
estimate-clock-power:
	$(POWER_RUN) CORNERS=typ LAYER_PARASITICS_FILE= ACU_POWER_ODB=$(abspath $(POWER_ODB)) \
		ACU_ACTIVITY=$(abspath $(ACTIVITY)) ACU_POWER_REPORT=$(BUILD_DIR)/reports/clock_power_estimate.txt \
		RUN_LOG_NAME_STEM=clock_power_estimate
