# revision 2: the RTL, bench and model changes are patches in eco/, applied here to copies, and the patched
# RTL is laid out by the top's own flow in a folder of its own, on 1.0's tile
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# patched copies of the RTL, bench and model, and the bench's cases from the patched model; they are made
# aside and only files whose content changed are replaced, so that a run reading the copies is not disturbed
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.py) $(wildcard model/*.py) \
  $(wildcard tests/cases/*.txt) $(ECO_PATCHES)
	rm -rf $(ECO_SRC).next
	mkdir -p $(ECO_SRC).next/tests
	cp -r rtl tb model $(ECO_SRC).next/
	cp -r tests/cases $(ECO_SRC).next/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC).next < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC).next/model/gen_cases.py --out $(ECO_SRC).next/tests/cases > $(ECO_SRC).next/cases.log
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).next/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).next
	touch $@

# the layout: 1.0's top rules, run again with the patched RTL and revision 2's folders and sign-off
# configuration. TOP_RTL is passed unexpanded, so that the inner make lists the copies after they exist
REV2 := build/catshark_rev2
REV2_CONFIG := signoff/catshark_rev2.toml
REV2_VARS = TOP=$(REV2) TOP_PKG=$(ECO_SRC)/rtl/catshark_pkg.sv 'TOP_RTL=$$(ECO_RTL)' TOP_CONFIG=$(REV2_CONFIG) \
  TOP_SIGNOFF_RC=build/signoff/rev2_route_parasitics TOP_VIEW_RC=build/signoff/rev2_final_parasitics \
  HANDOFF=build/handoff_rev2

# the ECO after routing repairs setup as well as hold on the sign-off extraction, with 10 ps in hand as in the
# derivative's second round, since the routed database read 12.4 ps short at global routing, and adds the
# spare cells of release 1.1 (flow/top_spares.tcl)
REV2_MAKE = ECO_SETUP=1 ECO_SETUP_MARGIN=10 SPARES=flow/top_spares.tcl $(MAKE) $(REV2_VARS) TOP_ECO_FIRST=eco1

# a second round on the sign-off extraction of the first round's layout, which left elem_valid into the element
# head registers 1.07 ps short at sign-off (record Revision 2 layout); as the first round, without spares
ifeq ($(TOP_ECO_FIRST),eco1)
TOP_ECO1_RC := build/signoff/rev2_eco1_parasitics
$(TOP_ECO1_RC)/parasitics/SS.spef: $(TOP)/eco1.def \
  $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/catshark_tile_$(corner).lib)
	signoff run $(TOP_CONFIG) -D stage=eco1 --only parasitics -j 8 --out $(TOP_ECO1_RC)
	test -s $(TOP_ECO1_RC)/parasitics/FF.spef && test -s $@

$(TOP)/final.def: $(TOP)/eco1.def $(TOP_ECO1_RC)/parasitics/SS.spef flow/top_eco.tcl
	$(TOP_STAGE_ENV) ECO_SPEF=$(TOP_ECO1_RC)/parasitics/CORNER.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_START=eco1 SPARES= $(PNR) flow/top_eco.tcl > $(TOP)/eco.log 2>&1
endif

.PHONY: rev2-synth rev2-place rev2-early rev2-cts rev2-route rev2-gds rev2-views rev2-handoff rev2 rev2-picture

rev2-synth: eco-sources
	$(REV2_MAKE) top-synth

rev2-place: eco-sources
	$(REV2_MAKE) top-place

rev2-early: eco-sources
	$(REV2_MAKE) top-early

rev2-cts: eco-sources
	$(REV2_MAKE) top-cts

rev2-route: eco-sources
	$(REV2_MAKE) top-route

rev2-gds: eco-sources
	$(REV2_MAKE) top-gds

rev2-views: eco-sources
	$(REV2_MAKE) top-views

rev2-handoff: eco-sources
	$(REV2_MAKE) handoff

rev2-picture: eco-sources
	$(REV2_MAKE) $(REV2)/route_small.png

rev2: rev2-gds rev2-views rev2-handoff

# the block's levels check and its power read the tile's own sign-off run, which make signoff has made
# already; a build of revision 2 alone makes it first
TILE_SIGNOFF_REPORT := build/signoff/catshark_tile/report.json
$(TILE_SIGNOFF_REPORT): | $(TILE)/final.gds $(TILE)/catshark_tile_slow.lib
	signoff run signoff/catshark_tile.toml -j $(SIGNOFF_JOBS)

# the project's own checks on revision 2's layout, with the sign-off run's netlist and extraction of it
REV2_SIGNOFF := build/signoff/catshark_rev2

.PHONY: own-checks-rev2 signoff-rev2 eco-formal

REV2_SIM_VARS = SIM_OUT=build/scan_rev2 SIM_TOP_DEF=$(REV2)/placed.def SIM_TOP_LOG=$(REV2)/place.log \
  SIM_TOP_SYNTH=$(REV2)/synth.v SIM_TOP_RTL="$(ECO_SRC)/rtl/catshark_pkg.sv $(ECO_RTL) $(SIM_MACROS) $(SIM_ICG)"

.PHONY: rev2-scan-shift rev2-xcheck
rev2-scan-shift: eco-sources
	$(MAKE) scan-shift-top $(REV2_SIM_VARS)

rev2-xcheck: eco-sources
	$(MAKE) xcheck-top $(REV2_SIM_VARS)

own-checks-rev2:
	$(MAKE) -f scripts/checks.mk check-floorplan-top check-vt-top check-chain-pins check-abutment check-seam-deck \
	  CHECK_TOP_DEF=$(REV2)/placed.def CHECK_OUT=build/checks_rev2 ABUTMENT_GDS=$(REV2)/final.gds \
	  ABUTMENT_LEF=$(REV2)/catshark.lef SEAM_GDS=$(REV2)/final.gds
	$(MAKE) rev2-scan-shift rev2-xcheck
	$(MAKE) flat-timing clock-check-top model-check-top TIMING=build/timing_rev2 \
	  TOP_NETLIST=$(REV2_SIGNOFF)/layout/final.v TOP_SPEF=$(REV2_SIGNOFF)/parasitics/CORNER.spef \
	  TOP_VIEWS=$(REV2)/catshark_VIEW.lib
	$(MAKE) eco-bench eco-bench-old eco-formal equiv-rev2 equiv-rev2-layout

# revision 2 from its RTL: the layout, its whole sign-off run, the hand-off set and the own checks
signoff-rev2: rev2 | $(TILE_SIGNOFF_REPORT)
	signoff run $(REV2_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) -k own-checks-rev2

# the counter clears of revision 2, checked on the patched RTL and on bad copies of it; release 1.0's RTL, which
# clears nothing, must fail every clear
eco-formal: eco-sources
	python3 $(ECO_SRC)/tb/formal/counter_clear.py --out build/eco_formal/counter_clear
	python3 $(ECO_SRC)/tb/formal/counter_clear.py --rtl rtl --expect-fail --out build/eco_formal/release_1.0
