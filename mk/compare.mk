# Database compare of the revisions and the clock tree report

BASE_ODB ?= build/base/results/3_3_place_gp.odb
FINAL_ODB ?= build/final/results/3_3_place_gp.odb
COMPARE_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/compare_revisions.tcl

.PHONY: compare-revisions test-compare-revisions report-clock test-report-clock

compare-revisions:
	$(COMPARE_RUN) ACU_BASE_ODB=$(abspath $(BASE_ODB)) ACU_FINAL_ODB=$(abspath $(FINAL_ODB)) \
		RUN_LOG_NAME_STEM=compare_revisions

# The compare must pass a database against itself and reject a copy with one
# macro or one pin moved
test-compare-revisions:
	@mkdir -p $(BUILD_DIR)/test
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/compare_moved_macro.tcl \
		ACU_CHECK_ODB=$(abspath $(BASE_ODB)) ACU_ALTERED_ODB=$(BUILD_DIR)/test/compare_macro.odb \
		RUN_LOG_NAME_STEM=write_compare_macro
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_moved_pin.tcl \
		ACU_CHECK_ODB=$(abspath $(BASE_ODB)) ACU_ALTERED_ODB=$(BUILD_DIR)/test/compare_pin.odb \
		RUN_LOG_NAME_STEM=write_compare_pin
	@$(COMPARE_RUN) ACU_BASE_ODB=$(abspath $(BASE_ODB)) ACU_FINAL_ODB=$(abspath $(BASE_ODB)) \
		RUN_LOG_NAME_STEM=compare_same >/dev/null 2>&1 || \
		{ echo "error: the revision compare failed a database against itself"; exit 1; }
	@echo "revision compare passed $(BASE_ODB) against itself"
	@for altered in macro pin; do \
		if $(COMPARE_RUN) ACU_BASE_ODB=$(abspath $(BASE_ODB)) ACU_FINAL_ODB=$(BUILD_DIR)/test/compare_$$altered.odb \
			RUN_LOG_NAME_STEM=compare_$$altered >/dev/null 2>&1; then \
			echo "error: the revision compare passed a copy with one $$altered moved"; exit 1; \
		fi; \
		grep -e '^DIFF' -e '^Revision compare' $(BUILD_DIR)/logs/compare_$$altered.log; \
		echo "revision compare rejected the copy with one $$altered moved, as it must"; \
	done

# Clock tree report
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
# The tree stage's schedule (late gates, early registers), whose groups the
# report lists when it is given
CLOCK_SCHEDULE ?=

report-clock:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_clock_tree.tcl ACU_CLOCK_ODB=$(abspath $(CLOCK_ODB)) \
		ACU_CLOCK_SCHEDULE=$(if $(CLOCK_SCHEDULE),$(abspath $(CLOCK_SCHEDULE))) \
		ACU_CLOCK_REPORT=$(BUILD_DIR)/reports/clock_tree.txt RUN_LOG_NAME_STEM=report_clock_tree

# The report must refuse the placed database, which has no tree
PLACED_CLOCK_ODB ?= $(RESULTS)/3_place.odb

test-report-clock:
	@mkdir -p $(BUILD_DIR)/test
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_clock_tree.tcl ACU_CLOCK_ODB=$(abspath $(PLACED_CLOCK_ODB)) \
		ACU_CLOCK_REPORT=$(BUILD_DIR)/test/clock_tree_placed.txt RUN_LOG_NAME_STEM=report_clock_placed >/dev/null 2>&1; then \
		echo "error: the clock tree report passed a database without a tree"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD_DIR)/test/clock_tree_placed.txt
	@echo "clock tree report refused the placed database, as it must"
