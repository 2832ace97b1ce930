# 160 MHz grade: revision 3 (the final revision with both ECO patches) and
# the grade's timing patch, laid out afresh in the final revision's outline,
# pins, macros and grids. Its sources are a copy in build/grade160/src.

GRADE160_SRC := build/grade160/src
GRADE160_SIGNOFF_CONFIG := signoff/agnomen_acu_160.toml

.PHONY: grade160-copy grade160-synth grade160

# Revision 3's sources with the grade's patch
grade160-copy:
	rm -rf $(GRADE160_SRC)
	mkdir -p $(GRADE160_SRC)
	cp -r rtl tb model tests $(GRADE160_SRC)/
	patch -p1 -s -d $(GRADE160_SRC) < eco/eco1.patch
	patch -p1 -s -d $(GRADE160_SRC) < eco/eco2.patch
	patch -p1 -s -d $(GRADE160_SRC) < grade/grade160.patch

grade160-synth: grade160-copy
	$(MAKE) --no-print-directory synth REV=grade160

# Layout to GDS, every stage skipped while its hash matches
grade160: grade160-copy
	$(MAKE) --no-print-directory final REV=grade160
