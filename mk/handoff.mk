# Hand-off views of one revision from its final database

HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(CURDIR)/flow/constraints/func.sdc $(SDC_FILE)
HANDOFF_SDC_shift := $(CURDIR)/flow/constraints/$(if $(GRADE),$(GRADE)_shift,shift).sdc

HANDOFF_NAME := agnomen_acu
HANDOFF_PATH = $(abspath $(HANDOFF_DIR))
HANDOFF_LEF_CHECK = tclsh $(FLOW_SCRIPTS)/handoff_check_lef.tcl
repository_path = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

# The logs go beside the views, so that a hand-off writes nothing into the
# build folder that it reads
HANDOFF_RUN = $(ORFS) run LOG_DIR=$(HANDOFF_PATH)/logs ACU_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	ACU_HANDOFF_DIR=$(HANDOFF_PATH) ACU_HANDOFF_THREADS=$(HANDOFF_THREADS) \
	ACU_HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) ACU_HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

.PHONY: handoff handoff-clean handoff-gds handoff-views handoff-check-lef handoff-liberty handoff-sdc \
	test-handoff-lef

# The manifest ties the views to the commit and the database they come from
handoff: handoff-gds handoff-views handoff-check-lef handoff-liberty handoff-sdc
	@commit=$$(git rev-parse HEAD) && \
	database=$$(sha256sum < $(HANDOFF_ODB) | cut -d' ' -f1) && \
	layout=$$(sha256sum < $(HANDOFF_GDS) | cut -d' ' -f1) && \
	{ echo "design $(HANDOFF_NAME), revision $(if $(filter eco1,$(BUILD_NAME)),final with ECO 1,$(if $(filter eco2,$(BUILD_NAME)),final with ECOs 1 and 2,$(if $(filter grade160,$(REV)),3 as the 160 MHz grade,$(REV))))"; \
	  echo "commit $$commit$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "database $(call repository_path,$(HANDOFF_ODB)) sha256 $$database"; \
	  echo "stage hash $$(cat $(HANDOFF_ODB).hash 2>/dev/null || echo none)"; \
	  echo "layout $(call repository_path,$(HANDOFF_GDS)) sha256 $$layout"; \
	  echo "openroad $$(openroad -version)"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  cd $(HANDOFF_PATH) && sha256sum $(HANDOFF_NAME)*; \
	} > $(HANDOFF_PATH)/MANIFEST
	@echo "Hand-off views of $(REV) from $(call repository_path,$(HANDOFF_ODB)):"
	@ls -l $(HANDOFF_PATH)

# Views of an earlier run are removed first, so that none is left behind
# unnoticed. Only the hand-off's own names are removed, because the folder
# can be given on the command line.
handoff-clean:
	mkdir -p $(HANDOFF_PATH)/logs
	rm -f $(HANDOFF_PATH)/$(HANDOFF_NAME)* $(HANDOFF_PATH)/MANIFEST $(HANDOFF_PATH)/logs/handoff_*.log

handoff-gds: handoff-clean
	@test -f $(HANDOFF_GDS) || { echo "error: no GDS at $(HANDOFF_GDS)"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_PATH)/$(HANDOFF_NAME).gds

# LEF abstract, netlists, SPEF of each corner and the west pins
handoff-views: handoff-clean
	@test -f $(HANDOFF_ODB) || { echo "error: no database at $(HANDOFF_ODB)"; exit 1; }
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views

handoff-check-lef: handoff-views
	$(HANDOFF_LEF_CHECK) $(HANDOFF_PATH)/$(HANDOFF_NAME).lef $(HANDOFF_PATH)/$(HANDOFF_NAME)_west_pins.txt

# One session for each mode and corner, one after the other
handoff-liberty: handoff-views
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_timing_model.tcl \
		ACU_HANDOFF_MODE=$(mode) ACU_HANDOFF_CORNER=$(corner) ACU_HANDOFF_SDC="$(HANDOFF_SDC_$(mode))" \
		RUN_LOG_NAME_STEM=handoff_$(mode)_$(corner) &&)) true

handoff-sdc: handoff-views
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc.tcl \
		ACU_HANDOFF_MODE=$(mode) ACU_HANDOFF_SDC="$(HANDOFF_SDC_$(mode))" \
		RUN_LOG_NAME_STEM=handoff_$(mode)_sdc &&) true

# The LEF check runs on an altered copy of the abstract and must fail. $(1) is
# the awk program that alters the copy, $(2) a text the failure must hold and
# $(3) the alteration.
define handoff_lef_rejects
@altered=$$(mktemp --suffix=.lef) && \
	awk '$(1)' $(HANDOFF_PATH)/$(HANDOFF_NAME).lef > $$altered && \
	if cmp -s $$altered $(HANDOFF_PATH)/$(HANDOFF_NAME).lef; then \
		rm -f $$altered; echo "error: the copy with $(3) is the same as the abstract"; exit 1; \
	fi; \
	output=$$($(HANDOFF_LEF_CHECK) $$altered $(HANDOFF_PATH)/$(HANDOFF_NAME)_west_pins.txt); \
	status=$$?; \
	rm -f $$altered; \
	echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '$(2)'; then \
		echo "LEF check rejected $(3), as it must"; \
	else \
		echo "error: the LEF check passed $(3)"; exit 1; \
	fi
endef

# The LEF check must pass the written abstract and reject a copy of it with
# an obstruction on TopMetal2 and one with the Metal3 obstruction 9.6 um short
# of the east edge
test-handoff-lef:
	$(HANDOFF_LEF_CHECK) $(HANDOFF_PATH)/$(HANDOFF_NAME).lef $(HANDOFF_PATH)/$(HANDOFF_NAME)_west_pins.txt
	$(call handoff_lef_rejects,{ print } /^ *OBS *$$/ && !added { print "      LAYER TopMetal2 ;"; print "        RECT 10 10 20 20 ;"; added = 1 },TopMetal2,an obstruction on TopMetal2)
	$(call handoff_lef_rejects,/^ *OBS *$$/ { obstructions = 1 } obstructions && $$1 == "LAYER" { layer = $$2 } obstructions && layer == "Metal3" && $$1 == "RECT" { $$4 -= 9.6 } { print },no obstruction on Metal3 covers,Metal3 obstructed short of the east edge)
