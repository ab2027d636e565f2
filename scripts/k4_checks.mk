# level names
K4_TILE_NAME := catshark_k4_tile
K4_TOP_NAME := catshark_k4

# outlines derived in the Catshark-MLD floorplan, section "Derivative catshark_k4", in um
K4_TILE_DIE := 102.06 68.04
K4_DIE := 645.84 322.92

# the top's later files, named as release 1.0's are
K4_SIGNOFF ?= build/signoff/catshark_k4
K4_FINAL_RC ?= build/signoff/k4_final_parasitics
K4_VIEWS ?= $(K4)/catshark_k4_VIEW.lib
K4_LEF ?= $(K4)/catshark_k4.lef
K4_TILE_LEF := $(K4_TILE)/catshark_k4_tile.lef

# result folders
K4_CHECKS_TILE := build/checks_k4_tile
K4_CHECKS := build/checks_k4
K4_SCAN_TILE := build/scan_k4_tile
K4_SCAN := build/scan_k4
K4_TIMING_TILE := build/timing_k4_tile
K4_TIMING := build/timing_k4
K4_EQUIV := build/equiv_k4
K4_HANDOFF := build/checks_k4_handoff
K4_PAIR := build/pair_k4

.PHONY: own-checks-k4 own-checks-k4-tile own-checks-k4-top k4-tile-links k4-top-links

own-checks-k4: own-checks-k4-tile own-checks-k4-top
own-checks-k4-tile: k4-tile-layout-checks k4-tile-scan-checks k4-tile-equiv k4-tile-timing
own-checks-k4-top: k4-top-layout-checks k4-top-scan-checks k4-pair-bench k4-top-equiv k4-top-timing k4-handoff-check

# links to the derivative's files
# The sub-makes read the derivative's build through links, because each file has a rule in flow/k4.mk and a
# sub-make that found one out of date (after an edit to a patch or a constraint) would rebuild it in place.
K4_TILE_LINKS := $(K4_CHECKS_TILE)/layout
K4_LINKS := $(K4_CHECKS)/layout

# $(1) folder, $(2) files and folders; the links are made under make -n too, so that a dry run reaches the
# sub-makes
link_inputs = mkdir -p $(1) && for file in $(2); do \
  test -e $$file || { echo "FAIL inputs: cannot read $$file"; exit 1; }; \
  ln -sfn $(CURDIR)/$$file $(1)/$$(basename $$file); done

k4-tile-links:
	+@$(call link_inputs,$(K4_TILE_LINKS),$(K4_TILE)/final.def $(K4_TILE)/final.odb $(K4_TILE)/synth.v $(K4_SRC)/rtl)

k4-top-links:
	+@$(call link_inputs,$(K4_LINKS),$(K4)/final.def $(K4)/final.odb $(K4)/synth.v $(K4_SRC)/rtl \
	  $(K4_TILE)/catshark_k4_tile_slow.lib)

K4_TILE_LINKED_RTL = $(patsubst $(K4_SRC)/rtl/%,$(K4_TILE_LINKS)/rtl/%,$(K4_TILE_RTL))
K4_LINKED_RTL = $(patsubst $(K4_SRC)/rtl/%,$(K4_LINKS)/rtl/%,$(K4_SRC)/rtl/catshark_pkg.sv $(K4_RTL))
K4_LINKED_TILE_RTL = $(patsubst $(K4_SRC)/rtl/%,$(K4_LINKS)/rtl/%,$(K4_TILE_RTL))

# a level's routed netlist without taps and fill, written beside a link to its database
# $(1) database
layout_netlist = mkdir -p $(@D) && ln -sfn $(CURDIR)/$(1) $(@D)/final.odb && \
  RESULTS=$(@D) $(PNR) flow/tile_netlist.tcl > $(@D)/netlist.log 2>&1

$(K4_EQUIV)/tile_layout/final.v: $(K4_TILE_LINKS)/final.odb flow/tile_netlist.tcl
	$(call layout_netlist,$(K4_TILE)/final.odb)

$(K4_HANDOFF)/layout/final.v: $(K4_LINKS)/final.odb flow/tile_netlist.tcl
	$(call layout_netlist,$(K4)/final.odb)

# tile
K4_TILE_CHECK_VARS = CHECK_OUT=$(K4_CHECKS_TILE) CHECK_TILE_LEVEL=$(K4_TILE_NAME) CHECK_TOP_LEVEL=$(K4_TOP_NAME) \
  CHECK_TILE_DEF=$(K4_TILE)/final.def CHECK_TILE_FLOORPLAN=$(K4_TILE)/floorplan.def CHECK_TILE_DIE="$(K4_TILE_DIE)"

K4_TILE_SIM_VARS = SIM_OUT=$(K4_SCAN_TILE) SIM_TILE_NAME=$(K4_TILE_NAME) SIM_TILE_DEF=$(K4_TILE_LINKS)/final.def \
  SIM_TILE_LOG=$(K4_TILE)/place.log SIM_NETLISTS=$(K4_SCAN_TILE)/$(K4_TILE_NAME)_final.v \
  SIM_TILE_RTL="$(K4_TILE_LINKED_RTL) $(SIM_ICG)" SIM_RTL_DIR=$(K4_TILE_LINKS)/rtl

K4_TILE_EQUIV_VARS = EQUIV=$(K4_EQUIV) EQUIV_TILE_NAME=$(K4_TILE_NAME) EQUIV_TILE_RTL="$(K4_TILE_LINKED_RTL)" \
  EQUIV_TILE_SYNTH=$(K4_TILE_LINKS)/synth.v EQUIV_TILE_FINAL=$(K4_EQUIV)/tile_layout/final.v \
  EQUIV_TILE_STAGES=$(K4_TILE)/stages

K4_TILE_TIMING_VARS = TIMING=$(K4_TIMING_TILE) TIMING_TILE_NAME=$(K4_TILE_NAME) \
  TIMING_TILE_SDC=k4/catshark_k4_tile_MODE.sdc TILE_NETLIST=$(K4_TILE_RC)/layout/final.v \
  TILE_SPEF=$(K4_TILE_RC)/parasitics/CORNER.spef TILE_VIEWS=$(K4_TILE_VIEWS)/catshark_k4_tile_VIEW.lib \
  TILE_VIEW_ODB=$(K4_TILE)/final.odb TILE_VIEW_SPEF=$(K4_TILE_RC)/parasitics/CORNER.spef

.PHONY: k4-tile-layout-checks k4-tile-scan-checks k4-tile-equiv k4-tile-timing

k4-tile-layout-checks:
	$(MAKE) -f scripts/checks.mk check-floorplan-tile check-vt-tile $(K4_TILE_CHECK_VARS)

k4-tile-scan-checks: k4-tile-links
	$(MAKE) scan-shift-tile xcheck-tile $(K4_TILE_SIM_VARS)

k4-tile-equiv: k4-tile-links
	$(MAKE) equiv-tile $(K4_TILE_EQUIV_VARS)

k4-tile-timing:
	$(MAKE) flat-timing-tile clock-check-tile model-check-tile $(K4_TILE_TIMING_VARS)

# top
K4_TOP_CHECK_VARS = CHECK_OUT=$(K4_CHECKS) CHECK_TILE_LEVEL=$(K4_TILE_NAME) CHECK_TOP_LEVEL=$(K4_TOP_NAME) \
  CHECK_TOP_DEF=$(K4)/final.def CHECK_TOP_TILE_LEF=$(K4_TILE_LEF) CHECK_TOP_DIE="$(K4_DIE)" \
  ABUTMENT_GDS=$(K4)/final.gds ABUTMENT_LEF=$(K4_LEF) SEAM_GDS=$(K4)/final.gds

K4_SIM_VARS = SIM_OUT=$(K4_SCAN) SIM_TILE_NAME=$(K4_TILE_NAME) SIM_TOP_NAME=$(K4_TOP_NAME) \
  SIM_TILE_DEF=$(K4_TILE_LINKS)/final.def SIM_TOP_DEF=$(K4_LINKS)/final.def SIM_TOP_SYNTH=$(K4_LINKS)/synth.v \
  SIM_TILE_LOG=$(K4_TILE)/place.log SIM_TOP_LOG=$(K4)/place.log SIM_TILE_LEF=$(K4_TILE_LEF) \
  SIM_TILE_RTL="$(K4_LINKED_TILE_RTL) $(SIM_ICG)" SIM_TOP_RTL="$(K4_LINKED_RTL) $(SIM_MACROS) $(SIM_ICG)" \
  SIM_RTL_DIR=$(K4_LINKS)/rtl

K4_PAIR_VARS = PAIR_OUT=$(K4_PAIR) PAIR_TB=$(K4_SRC)/tb SIM_RTL_DIR=$(K4_SRC)/rtl \
  SIM_TOP_RTL="$(K4_SRC)/rtl/catshark_pkg.sv $(K4_RTL) $(SIM_MACROS) $(SIM_ICG)"

K4_EQUIV_VARS = EQUIV=$(K4_EQUIV) EQUIV_TILE_NAME=$(K4_TILE_NAME) EQUIV_TOP_NAME=$(K4_TOP_NAME) \
  EQUIV_TOP_RTL="$(K4_LINKED_RTL)" EQUIV_TOP_SYNTH=$(K4_LINKS)/synth.v EQUIV_TOP_STAGES=$(K4)/stages \
  EQUIV_TILE_VIEW=$(K4_LINKS)/catshark_k4_tile_slow.lib

K4_TIMING_VARS = TIMING=$(K4_TIMING) TIMING_TILE_NAME=$(K4_TILE_NAME) TIMING_TOP_NAME=$(K4_TOP_NAME) \
  TIMING_TILE_SDC=k4/catshark_k4_tile_MODE.sdc TIMING_TOP_SDC=k4/catshark_k4_MODE.sdc \
  TILE_NETLIST=$(K4_TILE_RC)/layout/final.v TILE_SPEF=$(K4_TILE_RC)/parasitics/CORNER.spef \
  TOP_NETLIST=$(K4_SIGNOFF)/layout/final.v TOP_SPEF=$(K4_SIGNOFF)/parasitics/CORNER.spef TOP_VIEWS=$(K4_VIEWS) \
  CLOCK_LIST_SINKS=1

.PHONY: k4-top-layout-checks k4-top-scan-checks k4-pair-bench k4-top-equiv k4-top-timing k4-handoff-check

k4-top-layout-checks:
	$(MAKE) -f scripts/checks.mk check-floorplan-top check-vt-top check-chain-pins check-abutment check-seam-deck \
	  $(K4_TOP_CHECK_VARS)

k4-top-scan-checks: k4-tile-links k4-top-links
	$(MAKE) scan-shift-top xcheck-top $(K4_SIM_VARS)

k4-pair-bench:
	$(MAKE) pair-bench $(K4_PAIR_VARS)

k4-top-equiv: k4-top-links
	$(MAKE) equiv-top $(K4_EQUIV_VARS)

# the routed top's last netlist: final after the ECO rounds, or route, where CI's flow stops
K4_LAYOUT_STAGE ?= final
K4_LAYOUT_EQUIV_VARS = $(K4_EQUIV_VARS) EQUIV_TOP_DEF=$(K4_LINKS)/$(K4_LAYOUT_STAGE).def EQUIV_TOP_LEFS="$(K4_MACRO_LEFS)"

.PHONY: k4-layout-links k4-top-equiv-layout k4-top-equiv-layout-bad
k4-layout-links:
	+@$(call link_inputs,$(K4_LINKS),$(K4)/$(K4_LAYOUT_STAGE).def $(K4)/synth.v $(K4_SRC)/rtl \
	  $(K4_TILE)/catshark_k4_tile_slow.lib)

k4-top-equiv-layout k4-top-equiv-layout-bad: k4-top-equiv-%: k4-layout-links
	$(MAKE) equiv-top-$* $(K4_LAYOUT_EQUIV_VARS)

k4-top-timing:
	$(MAKE) flat-timing clock-check-top model-check-top chain-hop $(K4_TIMING_VARS)

# hand-off constraints: each mode's SDC as sign-off reads it, written in a session on the routed top with its
# sign-off parasitics, then read at each corner on the routed netlists
K4_HANDOFF_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(K4_HANDOFF)/check/$(mode)_$(corner).log))

k4-handoff-check: k4-tile-links k4-top-links
	$(MAKE) $(K4_HANDOFF_CHECKS)
	@grep -h -E '^(PASS|FAIL) ' $(K4_HANDOFF_CHECKS)

$(K4_HANDOFF)/catshark_k4_%.sdc: k4/catshark_k4_%.sdc $(K4_LINKS)/final.odb flow/handoff_sdc.tcl
	mkdir -p $(@D)
	$(K4_NAMES) RESULTS=$(K4_LINKS) MACRO_LEFS="$(K4_MACRO_LEFS)" CORNERS="slow typical fast" \
	MACRO_LIBS_SS="$(K4_ROUTED_LIBS_SS)" MACRO_LIBS_TT="$(SRAM_LIBS) $(K4_TILE_VIEWS)/catshark_k4_tile_typical.lib" \
	MACRO_LIBS_FF="$(K4_ROUTED_LIBS_FF)" HANDOFF_SPEF=$(K4_FINAL_RC)/parasitics/CORNER.spef SDC=$< HANDOFF_SDC=$@ \
	$(PNR) flow/handoff_sdc.tcl > $(@D)/handoff_sdc_$*.log 2>&1

$(K4_HANDOFF)/check/%.log: $(K4_HANDOFF)/layout/final.v $(K4_EQUIV)/tile_layout/final.v \
  $(K4_HANDOFF)/catshark_k4_func.sdc $(K4_HANDOFF)/catshark_k4_shift.sdc scripts/handoff_sdc_check.tcl
	mkdir -p $(@D)
	rm -f $@
	CHECK_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*)),$(SYNTH_VTS)) $(SRAM_LIBS)" \
	CHECK_NETLISTS="$(K4_HANDOFF)/layout/final.v $(K4_EQUIV)/tile_layout/final.v" CHECK_TOP=$(K4_TOP_NAME) \
	CHECK_SDC=$(K4_HANDOFF)/catshark_k4_$(firstword $(subst _, ,$*)).sdc \
	$(TIMING_STA) scripts/handoff_sdc_check.tcl > $@.tmp 2>&1 || { tail -n 3 $@.tmp; exit 1; }
	mv $@.tmp $@

# bad inputs
# Each check that now takes the derivative's names is run on bad copies of the derivative's own inputs, and
# must fail on the named item. The checks of the top run on copies of the small stand-in top with the
# derivative's names until the routed top exists.
.PHONY: k4-bad-inputs k4-check-bad-inputs k4-tile-sim-bad-inputs k4-tile-sim-bad-run k4-tile-equiv-bad \
  k4-tile-timing-bad-inputs k4-hop-bad-inputs k4-top-sim-bad-inputs k4-pair-bench-bad

k4-bad-inputs: k4-check-bad-inputs k4-tile-sim-bad-inputs k4-tile-equiv-bad k4-tile-timing-bad-inputs \
  k4-hop-bad-inputs

# floorplan, Vt and chain pins: every released case on the derivative's routed tile and on the stand-in top,
# and three of the derivative's own: a tile at 1.5:1 one height step (1.08 um) smaller than derived, and a
# stand-in top with one tile of release 1.0, which both the floorplan and the Vt check must refuse
K4_BAD_CHECKS := $(K4_CHECKS)_bad
K4_STAND_INS := $(K4_BAD_CHECKS)/cases

k4-check-bad-inputs:
	@mkdir -p $(K4_STAND_INS) $(K4_BAD_CHECKS)/tile
	@for file in tests/cases/checks/*.def; do \
	  sed -e 's/\bcatshark_tile\b/$(K4_TILE_NAME)/g' -e 's/^DESIGN catshark ;/DESIGN $(K4_TOP_NAME) ;/' $$file \
	    > $(K4_STAND_INS)/$$(basename $$file); \
	done
	@cp tests/cases/checks/*.v $(K4_STAND_INS)/
	@sed 's/\bcatshark_tile\b/$(K4_TILE_NAME)/g' tests/cases/checks/catshark_tile_stub.lef \
	  > $(K4_STAND_INS)/$(K4_TILE_NAME)_stub.lef
	@sed 's/^- u_tile_5 $(K4_TILE_NAME) /- u_tile_5 catshark_tile /' $(K4_STAND_INS)/top_small.def \
	  > $(K4_STAND_INS)/top_tile_released.def
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 100440 66960 ) ;/' $(K4_TILE)/final.def \
	  > $(K4_BAD_CHECKS)/tile/tile_die_small.def
	@$(PYTHON) scripts/check_vt.py --macro $(K4_TILE_NAME) $(K4_STAND_INS)/top_small.def \
	  > $(K4_BAD_CHECKS)/good_vt_top.log && echo "clean  vt $(K4_STAND_INS)/top_small.def" \
	  || { echo "FAILED vt $(K4_STAND_INS)/top_small.def, see $(K4_BAD_CHECKS)/good_vt_top.log"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/checks.mk check-bad-inputs CHECK_OUT=$(K4_BAD_CHECKS) \
	  CHECK_TILE_LEVEL=$(K4_TILE_NAME) CHECK_TOP_LEVEL=$(K4_TOP_NAME) CHECK_TILE_DEF=$(K4_TILE)/final.def \
	  CHECK_TILE_FLOORPLAN=$(K4_TILE)/floorplan.def CHECK_TILE_DIE="$(K4_TILE_DIE)" CASES=$(K4_STAND_INS) \
	  CHECK_TILE_STUB="$(K4_STAND_INS)/$(K4_TILE_NAME)_stub.lef tests/cases/checks/catshark_tile_stub.lef" \
	  CHECK_MORE_CASES="tile_die_small:tile:die_size top_tile_released:top:tiles \
	    $(K4_STAND_INS)/top_tile_released.def:vt:vt"

# scan shift with one scan input of the routed tile cut, and the reset check on the tile's RTL with the
# result flag's reset taken out
k4-tile-sim-bad-inputs: k4-tile-links
	@$(MAKE) --no-print-directory k4-tile-sim-bad-run $(K4_TILE_SIM_VARS)

k4-tile-sim-bad-run: $(SIM_TILE_NETLIST) $(SIM_OUT)/cells.v
	@mkdir -p $(SIM_BAD)
	@$(PYTHON) scripts/cut_scan_link.py --top $(SIM_TILE_NAME) --chain 'scan_in[0]' --kind cut \
	  $(SIM_TILE_NETLIST) $(SIM_BAD)/tile_cut.v
	@scripts/patch_rtl.sh $(XCHECK_CASES)/tile_res_valid_no_reset.patch $(SIM_BAD)/tile_res_valid_no_reset $(SIM_RTL_DIR)
	@missed=0; \
	judge() { if [ $$1 -eq 0 ]; then echo "MISSED $$2: the check passed"; missed=$$((missed + 1)); \
	  elif line=$$(grep -m1 -F "$$3" $$4); then echo "caught $$2: $$line"; \
	  else echo "MISSED $$2: failed, but not on $$3"; missed=$$((missed + 1)); fi; }; \
	($(call scan_shift,$(SIM_BAD)/shift_tile_cut,$(SIM_TILE_NAME),--netlist $(SIM_BAD)/tile_cut.v --clock core_clk:0-1 \
	  --layout-log $(SIM_TILE_LOG),$(SIM_OUT)/cells.v $(SIM_BAD)/tile_cut.v)) > /dev/null; \
	judge $$? tile_cut "FAIL scan_in[0] " $(SIM_BAD)/shift_tile_cut/sim.log; \
	bad=$(SIM_BAD)/tile_res_valid_no_reset; \
	($(call xcheck,$$bad/xcheck,tile,$(patsubst $(SIM_RTL_DIR)/%,$$bad/rtl/%,$(SIM_TILE_RTL)))) > /dev/null; \
	judge $$? tile_res_valid_no_reset "FAIL res_valid:" $$bad/xcheck/sim.log; \
	echo "k4-tile-sim-bad-inputs: $$missed missed"; [ $$missed -eq 0 ]

# equivalence with one AND gate of the tile's synthesized netlist made an OR
k4-tile-equiv-bad: k4-tile-links
	$(MAKE) equiv-bad $(K4_TILE_EQUIV_VARS)

# the released timing cases on the derivative's tile: a view arc moved, a clock leaf and the net into the worst
# setup endpoint at func SS loaded, a SPEF missing. The net follows the tile's layout, so it is named again
# whenever the tile is routed anew.
K4_TIMING_BAD_NET ?= _17417_

k4-tile-timing-bad-inputs:
	$(MAKE) model-method-SS timing-bad-inputs $(K4_TILE_TIMING_VARS) TIMING_BAD_NET=$(K4_TIMING_BAD_NET)

# the chain hop on the stand-in views with the derivative's cell name; the released views, whose cell is
# catshark, must fail
K4_HOP_CASES := $(K4_TIMING)/hop_cases

k4-hop-bad-inputs:
	@mkdir -p $(K4_HOP_CASES)
	@for view in slow fast; do \
	  sed -e 's/^library (catshark_/library ($(K4_TOP_NAME)_/' -e 's/cell ("catshark")/cell ("$(K4_TOP_NAME)")/' \
	    tests/cases/abutment/catshark_$$view.lib > $(K4_HOP_CASES)/catshark_$$view.lib; \
	done
	@$(MAKE) --no-print-directory chain-hop-bad-inputs TIMING=$(K4_TIMING) HOP_CASES=$(K4_HOP_CASES) \
	  TIMING_TOP_NAME=$(K4_TOP_NAME) TIMING_TOP_SDC=k4/catshark_k4_MODE.sdc
	@if $(MAKE) --no-print-directory chain-hop TIMING=$(K4_TIMING) HOP_OUT=$(K4_TIMING)/hop_bad/released_view \
	    TIMING_TOP_NAME=$(K4_TOP_NAME) TIMING_TOP_SDC=k4/catshark_k4_MODE.sdc \
	    HOP_SLOW=tests/cases/abutment/catshark_slow.lib HOP_FAST=tests/cases/abutment/catshark_fast.lib \
	    > $(K4_TIMING)/hop_bad/released_view.log 2>&1; then \
	  echo "MISSED released_view: the check passed"; exit 1; \
	elif line=$$(grep -m1 -E "(FAIL|Error).*no cell $(K4_TOP_NAME)" $(K4_TIMING)/hop_bad/released_view.log); then \
	  echo "caught released_view: $$line"; \
	else echo "MISSED released_view: failed, but not on the cell name"; exit 1; fi

# the top's own cases, once the routed top exists
k4-top-sim-bad-inputs: k4-tile-links k4-top-links
	$(MAKE) sim-bad-inputs $(K4_SIM_VARS)

k4-pair-bench-bad:
	$(MAKE) pair-bench-bad $(K4_PAIR_VARS)
