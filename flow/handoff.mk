HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

.PHONY: handoff handoff-bad

handoff: $(HANDOFF)/manifest.tsv

# the sign-off extraction of the final top, the one that the block's views are written from
TOP_FINAL_RC := $(TOP_VIEW_RC)

# the top's netlist from the final database, tiles and SRAMs as cells, without taps, fill and decaps
$(TOP)/final.v: $(TOP)/final.def flow/tile_netlist.tcl
	RESULTS=$(TOP) $(PNR) flow/tile_netlist.tcl > $(TOP)/netlist.log 2>&1

# the abstract comes out of the slow corner's view session
$(TOP)/catshark.lef: $(TOP)/catshark_slow.lib

# each mode's constraints as sign-off reads them, written out as plain SDC in a session on the final
# database with the sign-off parasitics of all three corners
HANDOFF_SDC_ENV = RESULTS=$(TOP) MACRO_LEFS="$(TOP_MACRO_LEFS)" CORNERS="$(HANDOFF_CORNERS)" \
  MACRO_LIBS_SS="$(TOP_ROUTED_LIBS_SS)" MACRO_LIBS_TT="$(SRAM_LIBS) $(TOP_TILE_VIEWS)/catshark_tile_typical.lib" \
  MACRO_LIBS_FF="$(TOP_ROUTED_LIBS_FF)" HANDOFF_SPEF=$(TOP_FINAL_RC)/parasitics/CORNER.spef

$(foreach mode,$(HANDOFF_MODES),$(TOP)/catshark_$(mode).sdc): $(TOP)/catshark_%.sdc: constraints/catshark_%.sdc \
  $(TOP)/final.def $(TOP_FINAL_RC)/parasitics/SS.spef flow/handoff_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_TILE_VIEWS)/catshark_tile_$(corner).lib)
	$(HANDOFF_SDC_ENV) SDC=$< HANDOFF_SDC=$@ $(PNR) flow/handoff_sdc.tcl > $(TOP)/handoff_sdc_$*.log 2>&1

# copies into the set
$(HANDOFF)/catshark.gds: $(TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/catshark.lef: $(TOP)/catshark.lef
	mkdir -p $(@D)
	grep -q 'USE POWER' $< && grep -q 'USE GROUND' $< && grep -q '^ *OBS' $< || \
	  { echo "FAIL: $< has no supply pins or no obstructions"; exit 1; }
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/catshark_$(corner).lib): $(HANDOFF)/catshark_%.lib: $(TOP)/catshark_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/catshark.v: $(TOP)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/catshark_tile.v: $(TILE)/final.v
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/catshark_$(corner).spef): $(HANDOFF)/catshark_%.spef: \
  $(TOP_FINAL_RC)/parasitics/SS.spef
	mkdir -p $(@D)
	cp $(TOP_FINAL_RC)/parasitics/$(call spef_corner,$*).spef $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/catshark_tile_$(corner).spef): $(HANDOFF)/catshark_tile_%.spef: \
  $(TILE_SIGNOFF_RC)/parasitics/SS.spef
	mkdir -p $(@D)
	cp $(TILE_SIGNOFF_RC)/parasitics/$(call spef_corner,$*).spef $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/catshark_$(mode).sdc): $(HANDOFF)/catshark_%.sdc: $(TOP)/catshark_%.sdc
	mkdir -p $(@D)
	cp $< $@

# the final layout's pin order, which must equal the committed table that make top-pins writes from
# placement; the table is read here, not remade, so that a hand-off never rewrites a committed file
$(TOP)/pin_order_final.rst: $(TOP)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< > $@
	cmp -s $@ doc/pin_order.rst || \
	  { echo "FAIL: doc/pin_order.rst is not the pin order of $<"; rm $@; exit 1; }

$(HANDOFF)/catshark_pin_order.rst: $(TOP)/pin_order_final.rst
	mkdir -p $(@D)
	cp $< $@

# each SDC of the set, read in OpenSTA at each corner on the set's netlists
HANDOFF_CHECK := $(TOP)/handoff_check
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(HANDOFF_CHECK)/$(mode)_$(corner).log))

$(HANDOFF_CHECK)/%.log: $(HANDOFF)/catshark.v $(HANDOFF)/catshark_tile.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/catshark_$(mode).sdc) scripts/handoff_sdc_check.tcl
	mkdir -p $(@D)
	rm -f $@
	CHECK_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*)),$(SYNTH_VTS)) $(SRAM_LIBS)" \
	CHECK_NETLISTS="$(HANDOFF)/catshark.v $(HANDOFF)/catshark_tile.v" CHECK_TOP=catshark \
	CHECK_SDC=$(HANDOFF)/catshark_$(firstword $(subst _, ,$*)).sdc \
	$(TIMING_STA) scripts/handoff_sdc_check.tcl > $@.tmp 2>&1 || { tail -n 3 $@.tmp; exit 1; }
	mv $@.tmp $@

# manifest: each entry is the name in the set, the build file it copies and what wrote that file
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_ENTRIES := catshark.gds:$(TOP)/final.gds:flow/top_gds.py \
  catshark.lef:$(TOP)/catshark.lef:flow/top_views.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),catshark_$(corner).lib:$(TOP)/catshark_$(corner).lib:flow/top_views.tcl) \
  catshark.v:$(TOP)/final.v:flow/tile_netlist.tcl \
  catshark_tile.v:$(TILE)/final.v:flow/tile_netlist.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_$(corner).spef:$(TOP_FINAL_RC)/parasitics/$(call spef_corner,$(corner)).spef:$(TOP_CONFIG)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_tile_$(corner).spef:$(TILE_SIGNOFF_RC)/parasitics/$(call spef_corner,$(corner)).spef:signoff/catshark_tile.toml) \
  $(foreach mode,$(HANDOFF_MODES),catshark_$(mode).sdc:$(TOP)/catshark_$(mode).sdc:flow/handoff_sdc.tcl) \
  catshark_pin_order.rst:$(TOP)/pin_order_final.rst:scripts/pin_order.py
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(firstword $(subst :, ,$(entry))))

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --commit "$(HANDOFF_COMMIT)" \
	  $(foreach entry,$(HANDOFF_ENTRIES),--file $(subst :, ,$(entry)))

# the manifest on a set of two small files: it must pass on the set as copied, and fail on each fault
# with the manifest of the good set removed
HANDOFF_BAD ?= build/handoff_bad
handoff_bad_manifest = $(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_BAD)/set --commit test \
  --file one.txt $(HANDOFF_BAD)/one.txt test --file two.txt $(HANDOFF_BAD)/two.txt test

handoff-bad: scripts/handoff_manifest.py
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/set
	echo one > $(HANDOFF_BAD)/one.txt
	echo two > $(HANDOFF_BAD)/two.txt
	cp $(HANDOFF_BAD)/one.txt $(HANDOFF_BAD)/two.txt $(HANDOFF_BAD)/set
	$(handoff_bad_manifest) > $(HANDOFF_BAD)/good.log 2>&1 || { cat $(HANDOFF_BAD)/good.log; exit 1; }
	cp -r $(HANDOFF_BAD)/set $(HANDOFF_BAD)/good
	@for fault in missing empty changed unlisted; do \
	  rm -rf $(HANDOFF_BAD)/set; cp -r $(HANDOFF_BAD)/good $(HANDOFF_BAD)/set; \
	  case $$fault in \
	    missing) rm $(HANDOFF_BAD)/set/two.txt ;; \
	    empty) : > $(HANDOFF_BAD)/set/two.txt ;; \
	    changed) echo three > $(HANDOFF_BAD)/set/two.txt ;; \
	    unlisted) echo three > $(HANDOFF_BAD)/set/three.txt ;; \
	  esac; \
	  if $(handoff_bad_manifest) > $(HANDOFF_BAD)/$$fault.log 2>&1; then \
	    echo "FAIL  $$fault: the manifest passed"; failed=1; \
	  elif [ -e $(HANDOFF_BAD)/set/manifest.tsv ] || [ -e $(HANDOFF_BAD)/set/SHA256SUMS ]; then \
	    echo "FAIL  $$fault: the good set's manifest was left"; failed=1; \
	  else \
	    echo "PASS  $$fault: $$(grep -m 1 FAIL $(HANDOFF_BAD)/$$fault.log)"; \
	  fi; \
	done; exit $${failed:-0}
