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
