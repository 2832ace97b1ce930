# Continuous integration
#
# Each step writes its own log in build/ci and leaves STEP.pass when it
# passes, so .ci/run can count the steps after 'make -k ci'.

CI_DIR := build/ci
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
CI_PLACED_ODB := build/base/results/3_3_place_gp.odb
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := bench-base bench-final bench-eco1 bench-eco2 bench-grade160 frozen-eco1 irq-eco1 xcheck-base xcheck-final \
	xcheck-eco1 xcheck-eco2 xcheck-grade160 flow-base placed-base early-base floorplan-base early-grade160

# $(1) step, $(2) command
define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).pass
	@echo "ci: $(1) started"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
		touch $(CI_DIR)/$(1).pass; echo "ci: $(1) passed"; \
	else \
		tail -n 40 $(CI_DIR)/$(1).log; echo "ci: $(1) failed, log in $(CI_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: ci ci-steps ci-eco1-copy ci-eco2-copy ci-grade160-copy $(addprefix ci-,$(CI_STEPS)) check-placed \
	test-check-placed

ci: $(addprefix ci-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

# Testbench on the RTL
ci-bench-base ci-bench-final: ci-bench-%:
	$(call ci_step,bench-$*,$(CI_SIGNOFF) -D variant=$* --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/$*-bench)

# ECO 1's bench on a fresh patched copy, and its flood and ID tests on the
# frozen RTL of both revisions
ci-eco1-copy:
	$(MAKE) --no-print-directory eco1-copy > /dev/null

ci-bench-eco1: ci-eco1-copy
	$(call ci_step,bench-eco1,signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/eco1-bench)

ci-frozen-eco1: ci-eco1-copy
	$(call ci_step,frozen-eco1,tests/eco1/run_frozen.sh)

# ECO 2's bench on a fresh doubly patched copy, and its irq test on ECO 1,
# where it must fail
ci-eco2-copy:
	$(MAKE) --no-print-directory eco2-copy > /dev/null

ci-bench-eco2: ci-eco2-copy
	$(call ci_step,bench-eco2,signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/eco2-bench)

ci-irq-eco1: ci-eco1-copy ci-eco2-copy
	$(call ci_step,irq-eco1,tests/eco2/run_eco1.sh)

# The 160 MHz grade's bench on a fresh copy of its sources, and its
# constraints on its floorplan, which the flow builds in about two minutes
ci-grade160-copy:
	$(MAKE) --no-print-directory grade160-copy > /dev/null

ci-bench-grade160: ci-grade160-copy
	$(call ci_step,bench-grade160,signoff run $(GRADE160_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_BENCH_CHECKS) \
		--out $(CI_DIR)/grade160-bench)

ci-early-grade160: ci-grade160-copy ci-flow-base
	$(call ci_step,early-grade160,$(MAKE) -j1 floorplan REV=grade160 && \
		signoff run $(GRADE160_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/grade160/results/2_floorplan.odb \
		--out $(CI_DIR)/grade160-early)

# Four-state check of the control outputs after reset
ci-xcheck-base ci-xcheck-final ci-xcheck-eco1 ci-xcheck-eco2 ci-xcheck-grade160: ci-xcheck-%: ci-eco1-copy ci-eco2-copy \
	ci-grade160-copy
	$(call ci_step,xcheck-$*,tests/xcheck/run.sh $*)

# Physical flow through global placement
# The flow's own make runs its steps as goals in order, so it gets -j1 and
# leaves the parallel jobs to the steps above.
ci-flow-base:
	$(call ci_step,flow-base,$(MAKE) -j1 ci-flow REV=base)

ci-placed-base: ci-flow-base
	$(call ci_step,placed-base,$(MAKE) -j1 check-placed test-check-placed REV=base)

ci-early-base: ci-flow-base
	$(call ci_step,early-base,$(CI_SIGNOFF) -D variant=base --early $(CI_PLACED_ODB) --out $(CI_DIR)/base-early)

ci-floorplan-base: ci-flow-base
	$(call ci_step,floorplan-base,$(MAKE) -j1 check-floorplan REV=base)

# Constraints, macros and supplies on the placed database
CHECK_PLACED = PLACED_ODB=$(RESULTS)/3_3_place_gp.odb PLACED_SDC=$(SDC_FILE) \
	openroad -exit -no_init -threads 3 .ci/check_placed.tcl
check-placed:
	$(CHECK_PLACED)

# The check must fail when the spare flops' pattern leaves one cluster's
# flop out, and when it also names a functional flop
SPARE_PATTERNS_BAD := '^spare_r0[0-9]c00_flop/' '^(spare_[a-z0-9]+_flop|u_ahb/irq_enable_flag[^/]*)/'
test-check-placed:
	@mkdir -p $(BUILD_DIR)/test
	@for pattern in $(SPARE_PATTERNS_BAD); do \
		if SPARE_FLOP_PATTERN="$$pattern" $(CHECK_PLACED) > $(BUILD_DIR)/test/check_placed.log 2>&1; then \
			echo "error: the placed-design check passed the spare pattern $$pattern"; exit 1; \
		else \
			echo "placed-design check rejected the spare pattern $$pattern, as it must:"; \
			grep '^FAIL spares' $(BUILD_DIR)/test/check_placed.log || { echo "error: no spare failure line"; exit 1; }; \
		fi; \
	done
