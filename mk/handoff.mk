# Hand-off views of one revision from its final database

HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
# HANDOFF_UNROUTED=1 lets a database before routing through, with the SPEF
# estimated from placement, so that the mechanics can be tried early
HANDOFF_RUN = $(ORFS) run ACU_HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) ACU_HANDOFF_DIR=$(HANDOFF_DIR) \
	$(if $(HANDOFF_UNROUTED),ACU_HANDOFF_UNROUTED=$(HANDOFF_UNROUTED))

.PHONY: handoff handoff-clean handoff-gds handoff-views handoff-liberty handoff-sdc

handoff: handoff-gds handoff-views handoff-liberty handoff-sdc
	@echo "Hand-off views of $(REV) from $(HANDOFF_ODB):"
	@ls -l $(HANDOFF_DIR)

# Views of an earlier run are removed first, so that none is left behind unnoticed
handoff-clean:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

handoff-gds: handoff-clean
	@test -f $(HANDOFF_GDS) || { echo "error: no GDS at $(HANDOFF_GDS)"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/agnomen_acu.gds

# LEF abstract, netlists and SPEF
handoff-views: handoff-clean
	@test -f $(HANDOFF_ODB) || { echo "error: no database at $(HANDOFF_ODB)"; exit 1; }
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views

handoff-liberty: handoff-views
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_timing_model.tcl \
		ACU_HANDOFF_CORNER=$(corner) RUN_LOG_NAME_STEM=handoff_$(corner) &&) true

handoff-sdc: handoff-views
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc.tcl \
		ACU_HANDOFF_MODE=$(mode) RUN_LOG_NAME_STEM=handoff_$(mode)_sdc &&) true
