# Agnomen-ACU build, one revision at a time (REV=base or REV=final)

REV ?= base
BUILD_NAME ?= $(REV)

# Speed grades
# A grade (REV=grade160) is revision 3 laid out at its own clock. It reads
# its own settings file, which includes flow/config.mk, and its own SDC, and
# builds from the patched copy that make GRADE-copy writes.
GRADES := grade160
GRADE := $(filter $(GRADES),$(REV))
FLOW_CONFIG := flow/$(if $(GRADE),$(GRADE),config).mk
grade_setting = $(shell sed -n 's/^$(1) *= *//p' $(FLOW_CONFIG))

# Results repeat exactly only at one thread count, so each revision keeps its
# own, and the stage hashes include it. The two run side by side in make
# signoff, 14 threads on the 15 cores.
NUM_CORES ?= $(if $(GRADE),$(call grade_setting,ACU_GRADE_THREADS),$(if $(filter final,$(REV)),6,8))
# A grade's sources and SDC are set here and not taken from the environment,
# where an outer make of another revision has exported its own
ifneq ($(GRADE),)
ACU_RTL_DIR := build/$(GRADE)/src/rtl
SDC_FILE := $(CURDIR)/flow/constraints/$(GRADE).sdc
else
ACU_RTL_DIR ?= rtl
SDC_FILE ?= $(CURDIR)/flow/constraints/agnomen_acu.sdc
endif

export ACU_RTL_DIR := $(abspath $(ACU_RTL_DIR))
export SDC_FILE

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD_DIR := $(CURDIR)/build/$(BUILD_NAME)
RESULTS := $(BUILD_DIR)/results
FLOW_SCRIPTS := $(CURDIR)/flow/scripts

ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) ACU_REV=$(REV) FLOW_VARIANT=$(BUILD_NAME) \
	WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
	REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	NUM_CORES=$(NUM_CORES)

# Stage hashes
# Each stage keeps a hash of its inputs (RTL, constraints, scripts, its share
# of flow/config.mk and the tool versions) beside its database, and is skipped
# while that hash still matches. File dates are never used, because the
# checkout is laid out anew for every session.
RTL_FILES := $(addprefix $(ACU_RTL_DIR)/,$(notdir $(shell python3 -c \
	'import json; print(" ".join(json.load(open("designs/$(REV).json"))["files"]))')))
TOOLS := $(shell (openroad -version; yosys -V) 2>&1 | sha256sum | cut -c1-16)
# Settings given on the command line count too, except those that name
# only where results and reports go
LOCATION_VARIABLES := REV BUILD_NAME NUM_CORES CHECK_ODB BASE_ODB FINAL_ODB CLOCK_ODB CLOCK_SCHEDULE PLACED_CLOCK_ODB \
	CLASS_ODB CLASS_SDCS CLASS_SIGNOFF CLASS_SLACK \
	POWER_ODB POWER_TABLE ACTIVITY \
	HANDOFF_ODB HANDOFF_GDS HANDOFF_DIR HANDOFF_THREADS HANDOFF_RCX_RULES SCAN_ODB \
	SIGNOFF_JOBS SIGNOFF_RELEASE
OVERRIDES := $(foreach v,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $v)),$(if $(filter-out $(LOCATION_VARIABLES),$v),$v=$($v))))

# The part of config.mk above the named section, and for a grade the same
# part of its own settings file too
config_until = awk '/^\# $(1)$$/ {exit} {print}' flow/config.mk$(if $(GRADE),; awk '/^\# $(1)$$/ {exit} {print}' $(FLOW_CONFIG))
digest = $(shell (echo $(1); cat $(2); $(3)) | sha256sum | cut -c1-16)

# A grade's SDC reads the 137 MHz one
GRADE_SDC_FILES := $(if $(GRADE),$(CURDIR)/flow/constraints/agnomen_acu.sdc)
SYNTH_HASH := $(call digest,$(TOOLS) $(NUM_CORES) $(OVERRIDES),designs/$(REV).json $(RTL_FILES) $(SDC_FILE) $(GRADE_SDC_FILES),$(call config_until,Floorplan))
FLOORPLAN_HASH := $(call digest,$(SYNTH_HASH),flow/outline.mk flow/pins/west_pin_order.txt \
	$(addprefix $(FLOW_SCRIPTS)/,layer_rc.tcl tracks.tcl fastroute.tcl pins.tcl scan_replace.tcl floorplan.tcl channel_cells.tcl pdn.tcl),$(call config_until,Placement))
GPL_HASH := $(call digest,$(FLOORPLAN_HASH),$(addprefix $(FLOW_SCRIPTS)/,post_global_place.tcl share_ties.tcl scan_stitch.tcl sync_stages.tcl spare_cells.tcl spare_reach.tcl),$(call config_until,Clock tree))
PLACE_HASH := $(GPL_HASH)
CTS_HASH := $(call digest,$(PLACE_HASH),$(addprefix $(FLOW_SCRIPTS)/,pre_cts.tcl clock_tree.tcl post_cts.tcl),$(call config_until,Global route))
GRT_HASH := $(call digest,$(CTS_HASH),$(FLOW_SCRIPTS)/pre_global_route.tcl,$(call config_until,Routing))
ROUTE_HASH := $(call digest,$(GRT_HASH),flow/config.mk $(if $(GRADE),$(FLOW_CONFIG)),)
# Functional setup that the routed ECO stage aims at: release 1.2's sign-off
# figure of each revision, 0.05 ns over the release target. Sizing alone
# can't lift the final revision's worst path, an input path behind a hold
# delay cell, and a target of 0.64 ns left it 0.02 ns worse at sign-off
# (run V4).
# A grade takes its own from its settings file.
ECO_SETUP_TARGET := $(if $(GRADE),$(call grade_setting,ACU_GRADE_ECO_SETUP_TARGET),$(if $(filter final,$(REV)),0.59,0.44))
ECO_HASH := $(call digest,$(ROUTE_HASH) $(ECO_SETUP_TARGET),$(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_repair.tcl eco_figures.tcl extract_corners.tcl \
	reroute.tcl eco_route.py eco_splice.py reroute_finish.tcl),)
FINAL_HASH := $(ECO_HASH)

# $(1) stage, $(2) database it leaves, $(3) hash, $(4) ORFS steps
define run_stage
	@mkdir -p $(RESULTS)
	@if [ -f $(RESULTS)/$(2) ] && [ "$$(cat $(RESULTS)/$(2).hash 2>/dev/null)" = "$(3)" ]; then \
		echo "$(1): $(2) matches inputs $(3), skipped"; \
	else \
		echo "$(1): running ($(3))"; \
		rm -f $(RESULTS)/$(2).hash; \
		$(ORFS) $(4) && echo $(3) > $(RESULTS)/$(2).hash; \
	fi
endef

.PHONY: synth floorplan gpl place cts grt route eco final ci-flow check-sdc

check-sdc:
	@test -f $(SDC_FILE) || { echo "error: no SDC at $(SDC_FILE)"; exit 1; }

synth: check-sdc
	$(call run_stage,synth,1_synth.odb,$(SYNTH_HASH),do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,2_floorplan.odb,$(FLOORPLAN_HASH),do-floorplan)

gpl: floorplan
	$(call run_stage,gpl,3_3_place_gp.odb,$(GPL_HASH),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gpl
	$(call run_stage,place,3_place.odb,$(PLACE_HASH),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,4_cts.odb,$(CTS_HASH),run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts)

grt: cts
	$(call run_stage,grt,5_1_grt.odb,$(GRT_HASH),do-5_1_grt)

route: grt
	$(call run_stage,route,5_route.odb,$(ROUTE_HASH),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed database; it rewrites 5_route.odb from 5_3_fillcell.odb.
# Signal nets that the router still leaves in violation are then routed
# again in Metal2 to Metal4 in a scratch copy where every other net is held
# (reroute.tcl, eco_route.py, eco_splice.py, reroute_finish.tcl).
REROUTE_PYTHON = ECO_NAME=reroute ECO_HOLD_UPPER=0 ECO_START=$(RESULTS)/5_route.odb \
	ECO_PATCHED=$(RESULTS)/5_reroute_patched.odb ECO_TOUCHED=$(BUILD_DIR)/reports/reroute_nets.txt \
	ECO_ROUTED=$(RESULTS)/5_reroute_scratch.odb ECO_OUTPUT=$(RESULTS)/5_reroute_spliced.odb \
	ECO_REPORT_DIR=$(BUILD_DIR)/reports ECO_THREADS=$(NUM_CORES) \
	openroad -python -exit -no_splash -threads $(NUM_CORES)
eco: route
	@if [ -f $(RESULTS)/5_route.eco ] && [ "$$(cat $(RESULTS)/5_route.eco.hash 2>/dev/null)" = "$(ECO_HASH)" ]; then \
		echo "eco: matches inputs $(ECO_HASH), skipped"; \
	else \
		echo "eco: running ($(ECO_HASH))"; \
		rm -f $(RESULTS)/5_route.eco.hash; \
		$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ACU_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) && \
		{ [ ! -f $(RESULTS)/5_eco.repair ] || \
			$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair \
				ACU_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET); } && \
		$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/reroute.tcl RUN_LOG_NAME_STEM=5_6_reroute && \
		{ [ ! -s $(BUILD_DIR)/reports/reroute_nets.txt ] || \
			{ $(REROUTE_PYTHON) $(FLOW_SCRIPTS)/eco_route.py > $(BUILD_DIR)/logs/5_7_reroute_route.log 2>&1 && \
			$(REROUTE_PYTHON) $(FLOW_SCRIPTS)/eco_splice.py > $(BUILD_DIR)/logs/5_8_reroute_splice.log 2>&1 && \
			$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/reroute_finish.tcl RUN_LOG_NAME_STEM=5_9_reroute_finish; } || \
			{ tail -n 3 $(BUILD_DIR)/logs/5_[78]_reroute_*.log; false; }; } && \
		touch $(RESULTS)/5_route.eco && echo $(ECO_HASH) > $(RESULTS)/5_route.eco.hash; \
	fi

final: eco
	$(call run_stage,final,6_final.odb,$(FINAL_HASH),do-finish do-gds)

# Checks and reports read a database that a stage target has built, and never
# start a stage themselves
ci-flow: gpl check-floorplan test-check-floorplan

# Floorplan and scan check
# Every spare cluster must hold each of these kinds
# Every spare cluster must hold each of these kinds, and SPARE_USED spares
# may have been taken by an ECO
SPARE_USED ?= 0
SPARE_KINDS := inv_2 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 mux2_1 a21oi_1 o21ai_1 a21o_1 buf_4 sdfrbp_1 tielo tiehi
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl \
	ACU_REVISION=$(REV) ACU_WEST_PIN_ORDER=$(CURDIR)/flow/pins/west_pin_order.txt \
	ACU_SPARE_REPORT=$(BUILD_DIR)/reports/spare_distance.txt "ACU_SPARE_KINDS=$(SPARE_KINDS)" \
	ACU_SPARE_USED=$(SPARE_USED)

.PHONY: check-floorplan test-check-floorplan

check-floorplan:
	$(CHECK_RUN) ACU_CHECK_ODB=$(CHECK_ODB) RUN_LOG_NAME_STEM=check_floorplan

# The check must reject a copy of the placed database with one west pin
# moved, and one with a spare cluster taken out
FLOORPLAN_CASES := moved_pin spare_removed
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/test
	@for case in $(FLOORPLAN_CASES); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_$$case.tcl \
			ACU_CHECK_ODB=$(CHECK_ODB) ACU_ALTERED_ODB=$(BUILD_DIR)/test/$$case.odb \
			RUN_LOG_NAME_STEM=$$case > $(BUILD_DIR)/test/$$case.log 2>&1 \
			|| { echo "error: the $$case copy was not made, see $(BUILD_DIR)/test/$$case.log"; exit 1; }; \
		if $(CHECK_RUN) ACU_CHECK_ODB=$(BUILD_DIR)/test/$$case.odb \
			RUN_LOG_NAME_STEM=check_$$case > $(BUILD_DIR)/test/check_$$case.log 2>&1; then \
			echo "error: the floorplan check passed the $$case copy"; exit 1; \
		else \
			echo "floorplan check rejected the $$case copy, as it must:"; \
			grep '^FAIL' $(BUILD_DIR)/test/check_$$case.log | head -n 3; \
		fi; \
	done

# Reports and pictures
.PHONY: report-place report-cts report-congestion report-parasitics report-bank-pins report-path-classes image

report-congestion:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_congestion.tcl ACU_REPORT_ODB=$(CHECK_ODB) \
		ACU_REPORT=$(BUILD_DIR)/reports/place_congestion.txt RUN_LOG_NAME_STEM=report_congestion

report-cts:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl ACU_REPORT_ODB=$(RESULTS)/4_cts.odb \
		ACU_REPORT=$(BUILD_DIR)/reports/cts_timing.txt RUN_LOG_NAME_STEM=report_cts

report-place:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl ACU_REPORT_ODB=$(CHECK_ODB) \
		ACU_REPORT=$(BUILD_DIR)/reports/place_timing.txt RUN_LOG_NAME_STEM=report_place

# Flow extraction against sign-off's own SPEF, on the routed database that
# sign-off read (needs a whole sign-off run in build/so_REV)
PARASITICS_PINS := gen_slot_ram[6].u_slot_ram/u_macro/A_DIN[44] gen_slot_ram[0].u_slot_ram/u_macro/A_DIN[46] \
	gen_slot_ram[9].u_slot_ram/u_macro/A_DIN[41] gen_slot_ram[4].u_slot_ram/u_macro/A_DIN[3] u_walk_entry/_678_/Y
report-parasitics:
	@mkdir -p $(BUILD_DIR)/parasitics
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_parasitics.tcl ACU_REPORT_ODB=6_final.odb ACU_REPORT_SDC=6_final.sdc \
		ACU_REPORT=$(BUILD_DIR)/reports/parasitics.txt ACU_REPORT_DIR=$(BUILD_DIR)/parasitics \
		"ACU_REPORT_PINS=$(PARASITICS_PINS)" \
		ACU_SIGNOFF_SPEF_SLOW=$(CURDIR)/build/so_$(BUILD_NAME)/parasitics/slow_1p08V_125C.spef \
		ACU_SIGNOFF_SPEF_FAST=$(CURDIR)/build/so_$(BUILD_NAME)/parasitics/fast_1p32V_m40C.spef \
		RUN_LOG_NAME_STEM=report_parasitics

# Slew at every bank input at each corner, with sign-off's SPEF of that
# corner (needs a whole sign-off run in build/so_REV), beside the banks'
# Liberty limits. A report only: sign-off judges the limits. The wire RC
# file sets both flow corners, so the
# platform's is used here, where only the SPEF counts. Entries: corner, SPEF
# name, bank Liberty corner.
BANK_PIN_CORNERS := slow,slow_1p08V_125C,slow_1p08V_125C typ,typ_1p20V_25C,typ_1p20V_25C fast,fast_1p32V_m40C,fast_1p32V_m55C
BANK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(1)_c2_bm_bist_$(2).lib
bank_field = $(word $(1),$(subst $(comma), ,$(2)))
comma := ,
report-bank-pins:
	$(foreach entry,$(BANK_PIN_CORNERS),$(ORFS) run CORNERS=$(call bank_field,1,$(entry)) LAYER_PARASITICS_FILE= \
		RUN_SCRIPT=$(FLOW_SCRIPTS)/report_bank_pins.tcl \
		ACU_SIGNOFF_SPEF=$(CURDIR)/build/so_$(BUILD_NAME)/parasitics/$(call bank_field,2,$(entry)).spef \
		ACU_REPORT=$(BUILD_DIR)/reports/bank_pins_$(call bank_field,1,$(entry)).txt \
		RUN_LOG_NAME_STEM=bank_pins_$(call bank_field,1,$(entry)) &&) true
	python3 $(FLOW_SCRIPTS)/bank_pin_table.py $(foreach entry,$(BANK_PIN_CORNERS),$(call bank_field,1,$(entry)),$(BUILD_DIR)/reports/bank_pins_$(call bank_field,1,$(entry)).txt,$(call BANK_LIB,48,$(call bank_field,3,$(entry))),$(call BANK_LIB,32,$(call bank_field,3,$(entry)))) \
		| tee $(BUILD_DIR)/reports/bank_pins.txt

# Failing setup endpoints by path class at the slow and the fast corner,
# each in a session of its own, with sign-off's SPEF of that corner from a
# whole sign-off run in CLASS_SIGNOFF, or with placement estimates when
# CLASS_SIGNOFF is empty
CLASS_ODB ?= $(RESULTS)/6_final.odb
CLASS_SDCS ?= $(CURDIR)/flow/constraints/func.sdc $(SDC_FILE)
CLASS_SIGNOFF ?= build/so_$(BUILD_NAME)
CLASS_CORNERS := slow,slow_1p08V_125C fast,fast_1p32V_m40C
# Endpoints under this slack are counted by class, the failing ones apart
CLASS_SLACK ?= 0.0
report-path-classes:
ifeq ($(CLASS_SIGNOFF),)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_path_classes.tcl ACU_CLASS_ODB=$(abspath $(CLASS_ODB)) \
		"ACU_CLASS_SDCS=$(CLASS_SDCS)" ACU_CLASS_REPORT=$(BUILD_DIR)/reports/path_classes_estimate.txt \
		RUN_LOG_NAME_STEM=path_classes_estimate
else
	$(foreach entry,$(CLASS_CORNERS),$(ORFS) run CORNERS=$(call bank_field,1,$(entry)) LAYER_PARASITICS_FILE= \
		RUN_SCRIPT=$(FLOW_SCRIPTS)/report_path_classes.tcl ACU_CLASS_ODB=$(abspath $(CLASS_ODB)) \
		"ACU_CLASS_SDCS=$(CLASS_SDCS)" ACU_CLASS_SLACK=$(CLASS_SLACK) \
		ACU_CLASS_SPEF=$(abspath $(CLASS_SIGNOFF))/parasitics/$(call bank_field,2,$(entry)).spef \
		ACU_CLASS_REPORT=$(BUILD_DIR)/reports/path_classes_$(call bank_field,1,$(entry)).txt \
		RUN_LOG_NAME_STEM=path_classes_$(call bank_field,1,$(entry)) &&) true
endif

image:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/save_image.tcl ACU_IMAGE_ODB=$(CHECK_ODB) \
		ACU_IMAGE_RECTS=$(BUILD_DIR)/reports/placement_rects.txt RUN_LOG_NAME_STEM=save_image
	klayout -zz -rd rects=$(BUILD_DIR)/reports/placement_rects.txt \
		-rd image=$(BUILD_DIR)/reports/placement.png -r $(FLOW_SCRIPTS)/placement_image.py

# Registers of the routed database by clock arrival against the mean, in
# bins of 0.1 ns (dark blue more than 0.15 ns early, grey within 0.05 ns,
# dark red more than 0.15 ns late)
.PHONY: clock-picture
clock-picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_image.tcl ACU_IMAGE_ODB=$(RESULTS)/6_final.odb \
		ACU_IMAGE_RECTS=$(BUILD_DIR)/reports/clock_rects.txt RUN_LOG_NAME_STEM=clock_image
	klayout -zz -rd rects=$(BUILD_DIR)/reports/clock_rects.txt \
		-rd image=runs/clock_$(BUILD_NAME).png -r $(FLOW_SCRIPTS)/placement_image.py

# Pictures for runs/: the routed layout by unit, and the flow's own congestion
# map of the routed database scaled down
.PHONY: pictures
pictures:
	$(MAKE) --no-print-directory image REV=$(REV) CHECK_ODB=$(RESULTS)/6_final.odb
	cp $(BUILD_DIR)/reports/placement.png runs/route_$(REV).png
	klayout -zz -rd src=$(BUILD_DIR)/reports/final_congestion.webp.png -rd dst=runs/congestion_$(REV).png \
		-rd width=600 -r $(FLOW_SCRIPTS)/shrink_image.py
	@test -s runs/congestion_$(REV).png

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# Targets kept by other parts of the project (model, crossing checks)
-include $(sort $(wildcard mk/*.mk))
