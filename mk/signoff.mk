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

.PHONY: signoff signoff-base signoff-final signoff-eco1 signoff-eco2 signoff-grade160 signoff-compare \
	signoff-compare-eco1 signoff-compare-eco2 signoff-compare-grade160 signoff-compare-1.2 \
	signoff-bench \
	signoff-early signoff-layout-base signoff-layout-final signoff-layout-eco1 signoff-layout-eco2 \
	signoff-layout-grade160

# Whole run: both revisions rebuilt to GDS side by side, each at its own
# thread count, ECO 1 on the rebuilt final revision and ECO 2 on ECO 1, the
# 160 MHz grade once the base has its threads free, the command on all five,
# and the project's own checks beside it, then the revision compares,
# release 1.2's base among them. Every step runs even when an earlier one
# fails, and the target fails if any did.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	$(MAKE) --no-print-directory -k -j5 $(addprefix signoff-,$(REVISIONS) eco1 eco2 grade160) || status=1; \
	$(MAKE) --no-print-directory -k signoff-compare signoff-compare-eco1 signoff-compare-eco2 \
		signoff-compare-grade160 signoff-compare-1.2 || status=1; \
	echo "make signoff: results in $(SIGNOFF_LOG)"; \
	grep -h -e '^SIGNOFF' -e '^own check' $(SIGNOFF_LOG)/*.log; \
	exit $$status

# Layout of one revision. A failure is kept in a marker, so that the
# command and the own checks still run on whatever was built.
signoff-layout-base signoff-layout-final: signoff-layout-%:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/$*-layout.failed
	@$(MAKE) --no-print-directory final REV=$* > $(SIGNOFF_LOG)/$*-layout.log 2>&1 \
		|| touch $(SIGNOFF_LOG)/$*-layout.failed

signoff-layout-eco1: signoff-layout-final
	@rm -f $(SIGNOFF_LOG)/eco1-layout.failed
	@$(MAKE) --no-print-directory eco1 > $(SIGNOFF_LOG)/eco1-layout.log 2>&1 \
		|| touch $(SIGNOFF_LOG)/eco1-layout.failed

signoff-layout-eco2: signoff-layout-eco1
	@rm -f $(SIGNOFF_LOG)/eco2-layout.failed
	@$(MAKE) --no-print-directory eco2 > $(SIGNOFF_LOG)/eco2-layout.log 2>&1 \
		|| touch $(SIGNOFF_LOG)/eco2-layout.failed

# The grade takes the base's threads once the base is routed
signoff-layout-grade160: signoff-layout-base
	@rm -f $(SIGNOFF_LOG)/grade160-layout.failed
	@$(MAKE) --no-print-directory grade160 > $(SIGNOFF_LOG)/grade160-layout.log 2>&1 \
		|| touch $(SIGNOFF_LOG)/grade160-layout.failed

# One revision: the command, then the own checks. The ECOs are the final
# revision's design under other build names and sign-off configurations,
# and ECO 2 has taken three spares. The grade is a revision of its own.
ECOS := eco1 eco2
signoff_rev = $(if $(filter $(ECOS),$(1)),final,$(1))
signoff_config = $(if $(filter eco1,$(1)),$(ECO1_SIGNOFF_CONFIG),$(if $(filter eco2,$(1)),$(ECO2_SIGNOFF_CONFIG),$(if \
	$(filter grade160,$(1)),$(GRADE160_SIGNOFF_CONFIG),$(SIGNOFF_CONFIG) -D variant=$(1))))
signoff_make = $(MAKE) --no-print-directory REV=$(call signoff_rev,$(1)) BUILD_NAME=$(1)

# The grade's sign-off also waits for ECO 2's layout, whose synthesis is
# its reference for equivalence
signoff-grade160: signoff-layout-eco2

signoff-base signoff-final signoff-eco1 signoff-eco2 signoff-grade160: signoff-%: signoff-layout-%
	@status=0; \
	if [ -f $(SIGNOFF_LOG)/$*-layout.failed ]; then echo "own check layout-$*: FAIL"; status=1; fi; \
	signoff run $(call signoff_config,$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_WHOLE) --out build/so_$* \
		> $(SIGNOFF_LOG)/$*-signoff.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOG)/$*-signoff.log; \
	rm -f $(SIGNOFF_LOG)/$*-own.log; \
	for check in xcheck scan-sim check-floorplan report-clock clock-power handoff; do \
		case $$check in \
			xcheck) command="tests/xcheck/run.sh $*" ;; \
			scan-sim) command="$(call signoff_make,$*) scan-sim SCAN_ODB=$(CURDIR)/build/$*/results/6_final.odb \
				SCAN_CHAINS=$(CURDIR)/build/$(call signoff_rev,$*)/reports/scan_chains.txt" ;; \
			check-floorplan) command="$(call signoff_make,$*) check-floorplan \
				CHECK_ODB=build/$(if $(filter $(ECOS),$*),$*/results/6_final.odb,$*/results/3_3_place_gp.odb) \
				SPARE_USED=$(if $(filter eco2,$*),3,0)" ;; \
			report-clock) command="$(call signoff_make,$*) report-clock CLOCK_ODB=build/$*/results/6_final.odb \
				CLOCK_SCHEDULE=build/$(call signoff_rev,$*)/results/4_cts_schedule.txt" ;; \
			clock-power) command="$(call signoff_make,$*) report-clock-power POWER_TABLE=build/so_$*/power/instances.tsv" ;; \
			handoff) command="$(call signoff_make,$*) handoff" ;; \
		esac; \
		if $$command > $(SIGNOFF_LOG)/$*-$$check.log 2>&1; then \
			echo "own check $$check-$*: PASS" | tee -a $(SIGNOFF_LOG)/$*-own.log; \
		else \
			echo "own check $$check-$*: FAIL, log in $(SIGNOFF_LOG)/$*-$$check.log" | tee -a $(SIGNOFF_LOG)/$*-own.log; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Outline, pins, macros and grid of the two final databases, and of ECO 1
# against the final revision. $(1) and $(2) are the builds compared.
define compare_revisions
	@mkdir -p $(SIGNOFF_LOG)
	@if $(MAKE) --no-print-directory compare-revisions BASE_ODB=build/$(1)/results/6_final.odb \
		FINAL_ODB=build/$(2)/results/6_final.odb BUILD_NAME=$(2) > $(SIGNOFF_LOG)/compare-$(2).log 2>&1; then \
		echo "own check compare-revisions-$(1)-$(2): PASS" | tee $(SIGNOFF_LOG)/compare-$(2)-own.log; \
	else \
		echo "own check compare-revisions-$(1)-$(2): FAIL, log in $(SIGNOFF_LOG)/compare-$(2).log" \
			| tee $(SIGNOFF_LOG)/compare-$(2)-own.log; \
		exit 1; \
	fi
endef

signoff-compare:
	$(call compare_revisions,base,final)

# Each ECO's LEF abstract must equal the final revision's, since the chip
# sees the same block. $(1) is the ECO.
define compare_lef
	@if diff -u build/final/handoff/agnomen_acu.lef build/$(1)/handoff/agnomen_acu.lef \
		> $(SIGNOFF_LOG)/compare-lef-$(1).log 2>&1; then \
		echo "own check lef-final-$(1): PASS" | tee $(SIGNOFF_LOG)/compare-lef-$(1)-own.log; \
	else \
		echo "own check lef-final-$(1): FAIL, diff in $(SIGNOFF_LOG)/compare-lef-$(1).log" \
			| tee $(SIGNOFF_LOG)/compare-lef-$(1)-own.log; \
		exit 1; \
	fi
endef

signoff-compare-eco1:
	$(call compare_revisions,final,eco1)
	$(call compare_lef,eco1)

signoff-compare-eco2:
	$(call compare_revisions,final,eco2)
	$(call compare_lef,eco2)

# The grade keeps the final revision's outline, pins, macros, grid and LEF
signoff-compare-grade160:
	$(call compare_revisions,final,grade160)
	$(call compare_lef,grade160)

# Release 1.2's base, built from its own commit to global placement, against
# the rebuilt base: the spares must leave outline, rows, pins, macros and grid
# as they were
RELEASE_1_2 := d43f60a
RELEASE_1_2_DIR := build/release_1_2
signoff-compare-1.2:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -rf $(RELEASE_1_2_DIR)/src && mkdir -p $(RELEASE_1_2_DIR)/src $(RELEASE_1_2_DIR)/build
	@git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/src
	@ln -sfn $(CURDIR)/$(RELEASE_1_2_DIR)/build $(RELEASE_1_2_DIR)/src/build
	@if $(MAKE) --no-print-directory -C $(RELEASE_1_2_DIR)/src gpl REV=base > $(SIGNOFF_LOG)/release-1.2-gpl.log 2>&1 \
		&& $(MAKE) --no-print-directory compare-revisions BASE_ODB=$(RELEASE_1_2_DIR)/build/base/results/3_3_place_gp.odb \
			FINAL_ODB=build/base/results/6_final.odb BUILD_NAME=base > $(SIGNOFF_LOG)/compare-1.2.log 2>&1; then \
		echo "own check compare-revisions-1.2-base: PASS" | tee $(SIGNOFF_LOG)/compare-1.2-own.log; \
	else \
		echo "own check compare-revisions-1.2-base: FAIL, logs in $(SIGNOFF_LOG)/release-1.2-gpl.log and compare-1.2.log" \
			| tee $(SIGNOFF_LOG)/compare-1.2-own.log; \
		exit 1; \
	fi

# Testbench on the RTL of both revisions
signoff-bench:
	$(foreach rev,$(REVISIONS),$(SIGNOFF_RUN) -D variant=$(rev) --only lock,design,bench --out build/so_$(rev)_bench &&) true

# Constraints on the placed database of one revision
signoff-early: gpl
	$(SIGNOFF_RUN) -D variant=$(REV) --early $(RESULTS)/3_3_place_gp.odb --out build/so_$(REV)_early
