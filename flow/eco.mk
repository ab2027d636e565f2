# revision 2 as an ECO on release 1.0's routed top: the RTL, bench and model changes are patches in eco/,
# applied here to copies, and the tile and the 1.0 databases stay as they are built
ECO := build/catshark_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-sources

# patched copies of the RTL, bench and model, and the bench's cases from the patched model
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.py) $(wildcard model/*.py) \
  $(wildcard tests/cases/*.txt) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	touch $@
