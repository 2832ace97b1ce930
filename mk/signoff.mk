# Sign-off runs

SIGNOFF_CONFIG := signoff/agnomen_acu.toml
SIGNOFF_JOBS ?= 3
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
# A whole run records its figures in runs/signoff.csv. SIGNOFF_RELEASE=1
# runs the release bars instead, under which nothing may be open and the
# figures are compared with that committed record.
SIGNOFF_WHOLE = $(if $(SIGNOFF_RELEASE),--release,--record)
REVISIONS := base final
SIGNOFF_LOG := build/signoff_log

.PHONY: signoff signoff-base signoff-final signoff-compare signoff-bench signoff-early

# Whole run: both revisions rebuilt to GDS side by side, each at its own
# thread count, the command on each, and the project's own checks beside
# it. Every step runs even when an earlier one fails, and the target fails
# if any did.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix signoff-,$(REVISIONS)) || status=1; \
	$(MAKE) --no-print-directory signoff-compare || status=1; \
	echo "make signoff: results in $(SIGNOFF_LOG)"; \
	grep -h -e '^SIGNOFF' -e '^own check' $(SIGNOFF_LOG)/*.log; \
	exit $$status

# One revision: layout, the command, then the own checks
signoff-base signoff-final: signoff-%:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	$(MAKE) --no-print-directory final REV=$* > $(SIGNOFF_LOG)/$*-layout.log 2>&1 \
		|| { echo "own check layout-$*: FAIL"; status=1; }; \
	$(SIGNOFF_RUN) -D variant=$* $(SIGNOFF_WHOLE) --out build/so_$* > $(SIGNOFF_LOG)/$*-signoff.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOG)/$*-signoff.log; \
	for check in xcheck scan-sim check-floorplan report-clock clock-power handoff; do \
		case $$check in \
			xcheck) command="tests/xcheck/run.sh $*" ;; \
			scan-sim) command="$(MAKE) --no-print-directory scan-sim REV=$* SCAN_ODB=$(CURDIR)/build/$*/results/6_final.odb" ;; \
			check-floorplan) command="$(MAKE) --no-print-directory check-floorplan REV=$*" ;; \
			report-clock) command="$(MAKE) --no-print-directory report-clock REV=$* CLOCK_ODB=build/$*/results/6_final.odb" ;; \
			clock-power) command="$(MAKE) --no-print-directory report-clock-power REV=$*" ;; \
			handoff) command="$(MAKE) --no-print-directory handoff REV=$*" ;; \
		esac; \
		if $$command > $(SIGNOFF_LOG)/$*-$$check.log 2>&1; then \
			echo "own check $$check-$*: PASS" | tee -a $(SIGNOFF_LOG)/$*-own.log; \
		else \
			echo "own check $$check-$*: FAIL, log in $(SIGNOFF_LOG)/$*-$$check.log" | tee -a $(SIGNOFF_LOG)/$*-own.log; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Outline, pins, macros and grid of the two final databases
signoff-compare:
	@mkdir -p $(SIGNOFF_LOG)
	@if $(MAKE) --no-print-directory compare-revisions BASE_ODB=build/base/results/6_final.odb \
		FINAL_ODB=build/final/results/6_final.odb > $(SIGNOFF_LOG)/compare.log 2>&1; then \
		echo "own check compare-revisions: PASS" | tee $(SIGNOFF_LOG)/compare-own.log; \
	else \
		echo "own check compare-revisions: FAIL, log in $(SIGNOFF_LOG)/compare.log" | tee $(SIGNOFF_LOG)/compare-own.log; \
		exit 1; \
	fi

# Testbench on the RTL of both revisions
signoff-bench:
	$(foreach rev,$(REVISIONS),$(SIGNOFF_RUN) -D variant=$(rev) --only lock,design,bench --out build/so_$(rev)_bench &&) true

# Constraints on the placed database of one revision
signoff-early: gpl
	$(SIGNOFF_RUN) -D variant=$(REV) --early $(RESULTS)/3_3_place_gp.odb --out build/so_$(REV)_early
