PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)

CHECK_TILE_DEF ?= build/catshark_tile/placed.def
CHECK_TILE_FLOORPLAN ?= build/catshark_tile/floorplan.def
CHECK_TILE_VT ?= $(CHECK_TILE_DEF)
CHECK_TILE_EXPECTED ?=
CHECK_TOP_DEF ?= build/catshark/placed.def
CHECK_TOP_VT ?= $(CHECK_TOP_DEF)
CHECK_TOP_TILE_LEF ?= build/catshark_tile/catshark_tile.lef
CHECK_TOP_EXPECTED ?=
CHECK_OUT := build/checks

# level names, and the die sizes (width and height in um) that a derived outline must have
CHECK_TILE_LEVEL ?= catshark_tile
CHECK_TOP_LEVEL ?= catshark
CHECK_TILE_DIE ?=
CHECK_TOP_DIE ?=
CHECK_VT_MACRO ?= $(CHECK_TILE_LEVEL)
level_names = TILE_CELL=$(CHECK_TILE_LEVEL) TOP_CELL=$(CHECK_TOP_LEVEL)

# $(1) level, $(2) DEF, $(3) floorplan DEF, $(4) LEFs, $(5) failures listed as expected, $(6) log, $(7) die size
check_floorplan = mkdir -p $(CHECK_OUT); LEVEL=$(1) DEF=$(2) FLOORPLAN_DEF="$(3)" LEFS="$(4)" CHECK_EXPECTED="$(5)" \
  CHECK_DIE="$(7)" $(level_names) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
  > $(6) 2>&1; status=$$?; grep -v -e ODB-0127 -e ODB-0134 -e ODB-0227 -e ODB-0394 $(6); exit $$status

.PHONY: check-floorplan-tile check-floorplan-top check-vt-tile check-vt-top check-chain-pins check-bad-inputs

check-floorplan-tile:
	@$(call check_floorplan,$(CHECK_TILE_LEVEL),$(CHECK_TILE_DEF),$(CHECK_TILE_FLOORPLAN),$(CHECK_LEFS),$(CHECK_TILE_EXPECTED),$(CHECK_OUT)/floorplan_tile.log,$(CHECK_TILE_DIE))

check-floorplan-top:
	@$(call check_floorplan,$(CHECK_TOP_LEVEL),$(CHECK_TOP_DEF),,$(CHECK_LEFS) $(CHECK_SRAM_LEFS) $(CHECK_TOP_TILE_LEF),$(CHECK_TOP_EXPECTED),$(CHECK_OUT)/floorplan_top.log,$(CHECK_TOP_DIE))

check-vt-tile:
	@$(PYTHON) scripts/check_vt.py --macro $(CHECK_VT_MACRO) $(CHECK_TILE_VT)

check-vt-top:
	@$(PYTHON) scripts/check_vt.py --macro $(CHECK_VT_MACRO) $(CHECK_TOP_VT)

check-chain-pins:
	@$(PYTHON) scripts/check_chain_pins.py $(CHECK_TOP_DEF)

# bad inputs
# each case is name:kind:item, and counts as caught only when its check fails on that item; the real
# tile DEF and the small top run first and must pass
CASES := tests/cases/checks
BAD_TILE := $(CHECK_OUT)/tile
CHECK_TILE_STUB ?= $(CASES)/catshark_tile_stub.lef
TOP_LEFS := $(CHECK_LEFS) $(CHECK_SRAM_LEFS) $(CHECK_TILE_STUB)
BAD_CASES := tile_outline:tile:outline tile_outline_147:tile:outline tile_utilization_floorplan:floorplan:utilization tile_bus_east:tile:bus_side \
  tile_bus_order:tile:bus_order tile_bus_pitch:tile:bus_pitch tile_clock_west:tile:pin_side \
  tile_supply_m4:tile:supply_pins tile_chain_cut:tile:scan_chains $(BAD_TILE)/tile_slvt.def:vt:vt \
  top_channel_wide:top:channel top_tile_facing:top:tile_orient top_tile_grid:top:tile_grid \
  top_sram_rotated:top:sram_orient top_sram_outside:top:sram_place top_halo_cell:top:keepout \
  top_llr_north:top:pin_side top_clock_east:top:pin_side top_supply_m6:top:supply_pins \
  top_scan_domain:top:scan_domain top_scan_cut:top:scan_chains top_spare_clocked:top:scan_chains top_scan_tile_skipped:top:scan_chains \
  top_chain_shift:chain:chain_pins top_chain_layer:chain:chain_pins $(CASES)/slvt_heavy.v:vt:vt $(CASES)/vt_unknown.v:vt:vt \
  unstitched:unstitched:scan_stitched
CHECK_MORE_CASES ?=

check-bad-inputs:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON) scripts/make_bad_inputs.py tile $(CHECK_TILE_DEF) $(CHECK_TILE_FLOORPLAN) $(BAD_TILE)
	@bash -c 'missed=0; \
	  run() { case $$1 in \
	    placed) $(call run_floorplan,$(CHECK_TILE_LEVEL),$(CHECK_TILE_DEF),$(CHECK_TILE_FLOORPLAN),$(CHECK_LEFS),$(CHECK_TILE_DIE)) ;; \
	    tile) $(call run_floorplan,$(CHECK_TILE_LEVEL),$(BAD_TILE)/$$2.def,$(CHECK_TILE_FLOORPLAN),$(CHECK_LEFS),$(CHECK_TILE_DIE)) ;; \
	    floorplan) $(call run_floorplan,$(CHECK_TILE_LEVEL),$(CHECK_TILE_DEF),$(BAD_TILE)/$$2.def,$(CHECK_LEFS),$(CHECK_TILE_DIE)) ;; \
	    unstitched) $(call run_floorplan,$(CHECK_TILE_LEVEL),$(CHECK_TILE_FLOORPLAN),,$(CHECK_LEFS),$(CHECK_TILE_DIE)) ;; \
	    top) $(call run_floorplan,$(CHECK_TOP_LEVEL),$(CASES)/$$2.def,,$(TOP_LEFS)) ;; \
	    chain) $(PYTHON) scripts/check_chain_pins.py $(CASES)/$$2.def ;; \
	    vt) $(PYTHON) scripts/check_vt.py --macro $(CHECK_VT_MACRO) $$2 ;; \
	  esac; }; \
	  for good in placed:tile top:top_small chain:top_small vt:$(CHECK_TILE_DEF); do \
	    IFS=: read kind name <<< "$$good"; \
	    if run $$kind $$name > $(CHECK_OUT)/good_$$kind.log 2>&1; then echo "clean  $$kind $$name"; \
	    else echo "FAILED $$kind $$name, see $(CHECK_OUT)/good_$$kind.log"; missed=$$((missed + 1)); fi; \
	  done; \
	  for case in $(BAD_CASES) $(CHECK_MORE_CASES); do \
	    IFS=: read name kind item <<< "$$case"; \
	    log=$(CHECK_OUT)/$$(basename $$name).log; \
	    if run $$kind $$name > $$log 2>&1; then \
	      echo "MISSED $$name: the check passed"; missed=$$((missed + 1)); \
	    elif line=$$(grep -m1 "^FAIL $$item:" $$log); then \
	      echo "caught $$name: $$line"; \
	    else \
	      echo "MISSED $$name: failed, but not on $$item"; grep -m3 "^FAIL" $$log; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	  echo "check-bad-inputs: $$missed missed"; [ $$missed -eq 0 ]'

run_floorplan = LEVEL=$(1) DEF=$(2) FLOORPLAN_DEF="$(3)" LEFS="$(4)" CHECK_DIE="$(5)" $(level_names) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# the flow-result check must refuse each of these
check-flow-bad-inputs:
	@for case in tests/cases/flow_results/*/; do \
	  if python3 scripts/check_flow.py bad_input $$case > /dev/null 2>&1; then \
	    echo "check_flow.py passed a bad input: $$case"; exit 1; \
	  else echo "refused as expected: $$case"; fi; \
	done

# abutment of two blocks, from the block's GDS and abstract LEF
ABUTMENT_GDS ?= build/catshark/final.gds
ABUTMENT_LEF ?= build/catshark/catshark.lef
ABUTMENT_CASES := tests/cases/abutment
ABUTMENT_OUT := $(CHECK_OUT)/abutment
check_abutment = $(PYTHON) scripts/check_abutment.py --tech-lef $(firstword $(CHECK_LEFS)) \
  --tech-lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(1) $(2)

.PHONY: check-abutment check-abutment-bad-inputs

check-abutment:
	@$(call check_abutment,$(ABUTMENT_GDS),$(ABUTMENT_LEF))

# each case is name:item and counts as caught only when the check fails on that item; the good block runs
# first and must pass, and a case without files must fail on its inputs
ABUTMENT_BAD := pin_shift:chain_pins seam_fill:seam_keepout pin_missing:chain_pins pin_inset:pin_outline \
  pin_label:pin_gds pin_shape:pin_gds pin_metal:pin_metal supply_edge:supply_pins outline:outline \
  pair_spacing:pair pair_narrow:pair lef_unparsed:inputs seam_tips:seam_keepout absent:inputs

# $(1) rule, $(2) the function that runs the check on a case of $(ABUTMENT_CASES) by name, $(3) folder of the
# logs, $(4) the bad cases as name:item; the case good must pass, and each bad case must fail on its item
bad_cases = mkdir -p $(3); bash -c 'missed=0; \
  if $(call $(2),good) > $(3)/good.log 2>&1; \
  then echo "clean  good"; else echo "FAILED good, see $(3)/good.log"; missed=$$((missed + 1)); fi; \
  for case in $(4); do \
    IFS=: read name item <<< "$$case"; \
    log=$(3)/$$name.log; \
    if $(call $(2),$$name) > $$log 2>&1; then \
      echo "MISSED $$name: the check passed"; missed=$$((missed + 1)); \
    elif line=$$(grep -m1 "^FAIL $$item:" $$log); then \
      echo "caught $$name: $$line"; \
    else \
      echo "MISSED $$name: failed, but not on $$item"; grep -m3 "^FAIL" $$log; missed=$$((missed + 1)); \
    fi; \
  done; \
  echo "$(1): $$missed missed"; [ $$missed -eq 0 ]'

abutment_case = $(call check_abutment,$(ABUTMENT_CASES)/$(1).gds,$(ABUTMENT_CASES)/$(1).lef)

check-abutment-bad-inputs:
	@$(call bad_cases,$@,abutment_case,$(ABUTMENT_OUT),$(ABUTMENT_BAD))

# the kit's deck across the seam of two abutted instances, from the block's GDS: the pair's strip against its
# two halves alone
SEAM_GDS ?= build/catshark/final.gds
SEAM_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
SEAM_OUT := $(CHECK_OUT)/seam_deck
seam_deck = $(PYTHON) scripts/seam_deck.py --deck $(SEAM_DECK) --out $(SEAM_OUT)/$(2) $(1)

.PHONY: check-seam-deck check-seam-deck-bad-inputs

check-seam-deck:
	@$(call seam_deck,$(SEAM_GDS),block)

# the good small block must pass, the case with tips across the seam must fail on the seam, and a missing GDS
# on the inputs
seam_case = $(call seam_deck,$(ABUTMENT_CASES)/$(1).gds,$(1))

check-seam-deck-bad-inputs:
	@$(call bad_cases,$@,seam_case,$(SEAM_OUT),seam_tips:seam absent:inputs)

# the same layout in two builds: GDS records equal, the dates of the library and its cells aside
GDS_SAME_A ?= build/catshark/final.gds
GDS_SAME_B ?=
check-gds-same:
	@test -n "$(GDS_SAME_B)" || { echo "FAIL: GDS_SAME_B names no second GDS"; exit 1; }
	python3 scripts/gds_compare.py $(GDS_SAME_A) $(GDS_SAME_B)

# bad input: the tile's GDS with one coordinate moved by one database unit
check-gds-same-bad: build/catshark_tile/final.gds
	@mkdir -p $(CHECK_OUT)/gds_same
	python3 scripts/gds_compare.py --move-one $< $(CHECK_OUT)/gds_same/moved.gds
	@if python3 scripts/gds_compare.py $< $(CHECK_OUT)/gds_same/moved.gds; then \
	  echo "gds_compare.py passed a moved shape"; exit 1; \
	else echo "refused as expected: one coordinate moved"; fi

.PHONY: check-gds-same check-gds-same-bad
