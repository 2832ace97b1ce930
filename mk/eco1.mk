# ECO 1: the syndrome reserve on the final revision's routed database.
# The frozen RTL, bench and flow scripts stay as they are, so that make
# rebuilds the final revision exactly. The change lives in eco/eco1.patch,
# applied to a copy in build/eco1/src.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SIGNOFF_CONFIG := signoff/agnomen_acu_eco1.toml

.PHONY: eco1-copy eco1-synth

# Patched copy of the sources
eco1-copy:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1.patch

# Patched RTL synthesized as the final revision, the reference for equivalence
eco1-synth: eco1-copy
	$(MAKE) --no-print-directory synth REV=final BUILD_NAME=eco1 ACU_RTL_DIR=$(ECO1_SRC)/rtl

.PHONY: eco1 eco1-layout

# Layout: the final revision rebuilt (every stage skipped while its hash
# matches), then the ECO script on a copy of its routed database. The stage
# is skipped while the final database, the patch and the script are those
# of its last run.
eco1: eco1-synth
	$(MAKE) --no-print-directory final REV=final
	$(MAKE) --no-print-directory eco1-layout REV=final BUILD_NAME=eco1

ECO1_START := build/final/results/6_final
ECO1_ROUNDS := 4
ECO1_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco1.tcl ACU_ECO1_FREE_SITES=$(RESULTS)/5_eco1_free_sites.txt \
	ACU_ECO1_EXCLUDED=$(RESULTS)/5_eco1_excluded.txt

# The router may move another net to reach a new cell. Each round that does
# so adds the places of those moves to an exclusion list and starts again
# from the final database, up to ECO1_ROUNDS rounds. A last round that still
# moves other nets is kept, and sign-off's goal on rerouted nets judges it.
eco1-layout:
	@mkdir -p $(RESULTS)
	@hash=$$( (cat $(ECO1_START).odb.hash; echo $(TOOLS) $(NUM_CORES) $(OVERRIDES) $(ECO1_ROUNDS); \
		cat eco/eco1.patch $(addprefix $(FLOW_SCRIPTS)/,eco1.tcl eco1_free_sites.py eco1_rerouted.py)) \
		| sha256sum | cut -c1-16); \
	if [ -f $(RESULTS)/6_final.odb ] && [ "$$(cat $(RESULTS)/6_final.odb.hash 2>/dev/null)" = "$$hash" ]; then \
		echo "eco1: 6_final.odb matches inputs $$hash, skipped"; \
	else \
		echo "eco1: running ($$hash)"; \
		rm -f $(RESULTS)/6_final.odb.hash $(RESULTS)/5_eco1_excluded.txt; \
		cp $(ECO1_START).odb $(RESULTS)/5_eco1_start.odb && \
		cp $(ECO1_START).sdc $(RESULTS)/5_eco1_start.sdc && \
		cp $(ECO1_START).sdc $(RESULTS)/5_route.sdc && \
		touch $(RESULTS)/5_eco1_excluded.txt && \
		python3 $(FLOW_SCRIPTS)/eco1_free_sites.py $(ECO1_START).def $(RESULTS)/5_eco1_free_sites.txt || exit 1; \
		for round in $$(seq 1 $(ECO1_ROUNDS)); do \
			$(ECO1_RUN) RUN_LOG_NAME_STEM=5_6_eco1_round$$round || exit 1; \
			python3 $(FLOW_SCRIPTS)/eco1_rerouted.py $(ECO1_START).def $(RESULTS)/5_eco1_routed.def \
				$(BUILD_DIR)/reports/eco1_nets.txt $(RESULTS)/5_eco1_excluded.txt \
				> $(BUILD_DIR)/reports/eco1_rerouted_round$$round.txt; \
			status=$$?; \
			cat $(BUILD_DIR)/reports/eco1_rerouted_round$$round.txt; \
			if [ $$status -eq 0 ]; then break; elif [ $$status -ne 1 ]; then exit 1; fi; \
		done; \
		$(ORFS) do-finish do-gds && echo $$hash > $(RESULTS)/6_final.odb.hash; \
	fi

# Picture of the new and rewired cells on the routed ECO database
.PHONY: eco1-picture
eco1-picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco1_image.tcl ACU_IMAGE_ODB=$(RESULTS)/6_final.odb \
		ACU_ECO1_CELLS=$(BUILD_DIR)/reports/eco1_cells.txt \
		ACU_IMAGE_RECTS=$(BUILD_DIR)/reports/eco1_rects.txt RUN_LOG_NAME_STEM=eco1_image
	klayout -zz -rd rects=$(BUILD_DIR)/reports/eco1_rects.txt \
		-rd image=runs/eco1_cells.png -r $(FLOW_SCRIPTS)/placement_image.py
