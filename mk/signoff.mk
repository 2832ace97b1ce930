# Sign-off runs

SIGNOFF_CONFIG := signoff/agnomen_acu.toml
SIGNOFF_JOBS ?= 3
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
REVISIONS := base final

.PHONY: signoff signoff-base signoff-final signoff-bench signoff-early

# Whole run, each revision rebuilt to GDS first
signoff: signoff-base signoff-final

signoff-base signoff-final: signoff-%:
	$(MAKE) final REV=$*
	$(SIGNOFF_RUN) -D variant=$* --out build/so_$*

# Testbench on the RTL of both revisions
signoff-bench:
	$(foreach rev,$(REVISIONS),$(SIGNOFF_RUN) -D variant=$(rev) --only lock,design,bench --out build/so_$(rev)_bench &&) true

# Constraints on the placed database of one revision
signoff-early: gpl
	$(SIGNOFF_RUN) -D variant=$(REV) --early $(RESULTS)/3_3_place_gp.odb --out build/so_$(REV)_early
