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
ECO1_THREADS := $(NUM_CORES)
ECO1_PYTHON = ECO_NAME=eco1 ECO_HOLD_UPPER=0 ECO_START=$(CURDIR)/$(ECO1_START).odb \
	ECO_PATCHED=$(RESULTS)/5_eco1_patched.odb ECO_TOUCHED=$(BUILD_DIR)/reports/eco1_nets.txt \
	ECO_ROUTED=$(RESULTS)/5_eco1_scratch.odb ECO_OUTPUT=$(RESULTS)/5_eco1_spliced.odb \
	ECO_REPORT_DIR=$(BUILD_DIR)/reports ECO_THREADS=$(ECO1_THREADS) \
	openroad -python -exit -no_splash -threads $(ECO1_THREADS)
# One round: the netlist change and placement, the scratch routing of the
# touched nets in Metal2 to Metal4 with every other net held, the splice of
# that wiring, and the finishing session. $(1) is the round.
ECO1_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco1.tcl ACU_ECO1_FREE_SITES=$(RESULTS)/5_eco1_free_sites.txt \
		ACU_ECO1_EXCLUDED=$(RESULTS)/5_eco1_excluded.txt RUN_LOG_NAME_STEM=5_6_eco1_round$(1) && \
	$(ECO1_PYTHON) $(FLOW_SCRIPTS)/eco_route.py > $(BUILD_DIR)/logs/5_6_eco1_route_round$(1).log 2>&1 && \
	$(ECO1_PYTHON) $(FLOW_SCRIPTS)/eco_splice.py > $(BUILD_DIR)/logs/5_6_eco1_splice_round$(1).log 2>&1 && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco1_finish.tcl RUN_LOG_NAME_STEM=5_6_eco1_finish_round$(1)

# The scratch routing holds every other net, so a round changes only the
# touched nets. Should another net change all the same, the round adds the
# places of those changes to an exclusion list and starts again from the
# final database, up to ECO1_ROUNDS rounds. A last round that still changes
# other nets is kept, and sign-off's goal on rerouted nets judges it.
eco1-layout:
	@mkdir -p $(RESULTS)
	@hash=$$( (cat $(ECO1_START).odb.hash; echo $(TOOLS) $(NUM_CORES) $(OVERRIDES) $(ECO1_ROUNDS); \
		cat eco/eco1.patch $(addprefix $(FLOW_SCRIPTS)/,eco1.tcl eco_route.py eco_splice.py eco1_finish.tcl \
			eco1_free_sites.py eco1_rerouted.py)) \
		| sha256sum | cut -c1-16); \
	if [ -f $(RESULTS)/6_final.odb ] && [ "$$(cat $(RESULTS)/6_final.odb.hash 2>/dev/null)" = "$$hash" ]; then \
		echo "eco1: 6_final.odb matches inputs $$hash, skipped"; \
	else \
		echo "eco1: running ($$hash)"; \
		mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports; \
		rm -f $(RESULTS)/6_final.odb.hash $(RESULTS)/5_eco1_excluded.txt; \
		cp $(ECO1_START).odb $(RESULTS)/5_eco1_start.odb && \
		cp $(ECO1_START).sdc $(RESULTS)/5_eco1_start.sdc && \
		cp $(ECO1_START).sdc $(RESULTS)/5_route.sdc && \
		touch $(RESULTS)/5_eco1_excluded.txt && \
		python3 $(FLOW_SCRIPTS)/eco1_free_sites.py $(ECO1_START).def $(RESULTS)/5_eco1_free_sites.txt || exit 1; \
		for round in $$(seq 1 $(ECO1_ROUNDS)); do \
			$(call ECO1_RUN,$$round) || { tail -n 3 $(BUILD_DIR)/logs/5_6_eco1_*_round$$round.log; exit 1; }; \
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
