# ECO 2: the interrupt held while the overflow flag is set, made in metal
# alone on ECO 1's routed database. Its patch applies after ECO 1's, to a
# copy in build/eco2/src.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_SIGNOFF_CONFIG := signoff/agnomen_acu_eco2.toml

.PHONY: eco2-copy eco2-synth

# Doubly patched copy of the sources
eco2-copy:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < eco/eco1.patch
	patch -p1 -s -d $(ECO2_SRC) < eco/eco2.patch

# Doubly patched RTL synthesized as the final revision, the reference for
# equivalence
eco2-synth: eco2-copy
	$(MAKE) --no-print-directory synth REV=final BUILD_NAME=eco2 ACU_RTL_DIR=$(ECO2_SRC)/rtl

.PHONY: eco2 eco2-layout eco2-picture spare-picture

# Layout: ECO 1 rebuilt (every stage skipped while its hash matches), then
# the ECO 2 stage on a copy of its routed database. The stage is skipped
# while ECO 1's database, both patches and the scripts are those of its last
# run.
eco2: eco2-synth
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory eco2-layout REV=final BUILD_NAME=eco2

ECO2_START := build/eco1/results/6_final
ECO2_THREADS := $(NUM_CORES)
ECO2_PYTHON = ECO_NAME=eco2 ECO_HOLD_UPPER=1 ECO_START=$(CURDIR)/$(ECO2_START).odb \
	ECO_PATCHED=$(RESULTS)/5_eco2_patched.odb ECO_TOUCHED=$(BUILD_DIR)/reports/eco2_nets.txt \
	ECO_ROUTED=$(RESULTS)/5_eco2_routed.odb ECO_OUTPUT=$(RESULTS)/5_route.odb \
	ECO_REPORT_DIR=$(BUILD_DIR)/reports ECO_THREADS=$(ECO2_THREADS) \
	openroad -python -exit -no_splash -threads $(ECO2_THREADS)

# The netlist change, the scratch routing of the touched nets in Metal2 to
# Metal4, the splice of that wiring, the finishing steps, and the compare
# with ECO 1's DEF, which fails on any other change and is run once more
# with one touched net left out of its list, where it must fail
eco2-layout:
	@mkdir -p $(RESULTS) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@hash=$$( (cat $(ECO2_START).odb.hash; echo $(TOOLS) $(NUM_CORES) $(OVERRIDES); \
		cat eco/eco1.patch eco/eco2.patch $(addprefix $(FLOW_SCRIPTS)/,eco2.tcl eco_route.py eco_splice.py eco2_changed.py)) \
		| sha256sum | cut -c1-16); \
	if [ -f $(RESULTS)/6_final.odb ] && [ "$$(cat $(RESULTS)/6_final.odb.hash 2>/dev/null)" = "$$hash" ]; then \
		echo "eco2: 6_final.odb matches inputs $$hash, skipped"; \
	else \
		echo "eco2: running ($$hash)"; \
		rm -f $(RESULTS)/6_final.odb.hash $(RESULTS)/5_route.odb; \
		cp $(ECO2_START).odb $(RESULTS)/5_eco2_start.odb && \
		cp $(ECO2_START).sdc $(RESULTS)/5_eco2_start.sdc && \
		cp $(ECO2_START).sdc $(RESULTS)/5_route.sdc && \
		$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco2.tcl RUN_LOG_NAME_STEM=5_7_eco2 && \
		$(ECO2_PYTHON) $(FLOW_SCRIPTS)/eco_route.py 2>&1 | tee $(BUILD_DIR)/logs/5_8_eco2_route.log && \
		$(ECO2_PYTHON) $(FLOW_SCRIPTS)/eco_splice.py 2>&1 | tee $(BUILD_DIR)/logs/5_9_eco2_splice.log && \
		test -f $(RESULTS)/5_route.odb && \
		$(ORFS) do-finish do-gds && \
		python3 $(FLOW_SCRIPTS)/eco2_changed.py $(ECO2_START).def $(RESULTS)/6_final.def \
			$(BUILD_DIR)/reports/eco2_nets.txt | tee $(BUILD_DIR)/reports/eco2_changed.txt && \
		tail -n +2 $(BUILD_DIR)/reports/eco2_nets.txt > $(BUILD_DIR)/reports/eco2_nets_one_less.txt && \
		if python3 $(FLOW_SCRIPTS)/eco2_changed.py $(ECO2_START).def $(RESULTS)/6_final.def \
			$(BUILD_DIR)/reports/eco2_nets_one_less.txt > $(BUILD_DIR)/reports/eco2_changed_one_less.txt; then \
			echo "error: eco2_changed.py passed with a touched net left out of its list"; exit 1; \
		else \
			echo "eco2_changed.py failed with a touched net left out, as it must:"; \
			grep '^nets:' $(BUILD_DIR)/reports/eco2_changed_one_less.txt; \
		fi && \
		echo $$hash > $(RESULTS)/6_final.odb.hash; \
	fi

# Picture of the spares that ECO 2 took, on its routed database
eco2-picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/spare_image.tcl ACU_IMAGE_ODB=$(RESULTS)/6_final.odb \
		ACU_SPARE_USED=$(BUILD_DIR)/reports/eco2_cells.txt \
		ACU_IMAGE_RECTS=$(BUILD_DIR)/reports/eco2_rects.txt RUN_LOG_NAME_STEM=eco2_image
	klayout -zz -rd rects=$(BUILD_DIR)/reports/eco2_rects.txt \
		-rd image=runs/eco2_spares.png -r $(FLOW_SCRIPTS)/placement_image.py

# Picture of the spare clusters on a routed revision
spare-picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/spare_image.tcl ACU_IMAGE_ODB=$(RESULTS)/6_final.odb \
		ACU_IMAGE_RECTS=$(BUILD_DIR)/reports/spare_rects.txt RUN_LOG_NAME_STEM=spare_image
	klayout -zz -rd rects=$(BUILD_DIR)/reports/spare_rects.txt \
		-rd image=runs/spares_$(REV).png -r $(FLOW_SCRIPTS)/placement_image.py
