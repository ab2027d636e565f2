# revision 2 as an ECO on release 1.0's routed top, on the patched copies that flow/rev2.mk makes; the
# make include of the flow no longer reads this file
ECO := build/catshark_eco

# synthesis of the patched RTL, exactly as 1.0's top: same script, libraries and tile views
# 1.0's databases are order-only prerequisites: they are built when missing and never remade for the ECO.
# The netlist follows the RTL patch alone, not the bench's

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: eco/rtl.patch $(wildcard rtl/*.sv) constraints/catshark_func.sdc $(SYNTH_SCRIPT) | $(ECO_SRC)/applied \
  $(TILE)/catshark_tile_slow.lib
	SYNTH_OUT=$(ECO) SYNTH_TOP=catshark SYNTH_FILES="$(ECO_SRC)/rtl/catshark_pkg.sv $(ECO_RTL)" \
	SYNTH_BLACKBOX=catshark_tile SYNTH_SDC=constraints/catshark_func.sdc \
	SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS)) $(SRAM_LIBS) $(TILE)/catshark_tile_slow.lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(TILE)/catshark_tile.lef" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO)/synth.log 2>&1

# the changed registers of the ECO plan: the three counters, and the two read-data bits that the new ID
# revision changes
ECO_REGISTERS := u_core_regs.chan_discard u_core_regs.elem_zero u_reg_chain.dropped u_reg_chain.reply_rdata[0] \
  u_reg_chain.reply_rdata[1]

.PHONY: eco-cones eco-route eco-gds eco-views eco-handoff

eco-cones: $(ECO)/cones.tcl

$(ECO)/cones.tcl: $(ECO)/synth.v scripts/eco_cones.py scripts/netlist.py | $(TOP)/synth.v
	$(PYTHON) scripts/eco_cones.py --old $(TOP)/synth.v --new $(ECO)/synth.v \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(TILE)/catshark_tile.lef --registers $(ECO_REGISTERS) \
	  --tcl $@ --report $(ECO)/cones.txt

# the ECO on 1.0's final database, which stays as it is
eco-route: $(ECO)/final.def

$(ECO)/final.def: $(ECO)/cones.tcl flow/eco_top.tcl flow/top_spares.tcl flow/platform.tcl | $(TOP)/final.def
	$(TOP_STAGE_ENV) RESULTS=$(ECO) START_DB=$(TOP)/final.odb ECO_CONES=$(ECO)/cones.tcl SPARES=flow/top_spares.tcl \
	$(PNR) flow/eco_top.tcl > $(ECO)/eco.log 2>&1

# GDS as for 1.0, from the ECO's DEF
eco-gds: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/final.def flow/top_gds.py | $(TOP)/klayout.lyt $(TILE)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=catshark -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	  -r flow/top_gds.py > $(ECO)/gds.log 2>&1

# the sign-off extraction of the ECO layout, and the block's views from it, one session a corner
ECO_RC := build/signoff/eco_final_parasitics
$(ECO_RC)/parasitics/SS.spef: $(ECO)/final.def $(ECO)/final.gds $(ECO)/synth.v
	signoff run signoff/catshark_eco.toml --only parasitics -j 4 --out $(ECO_RC)
	test -s $(ECO_RC)/parasitics/TT.spef && test -s $(ECO_RC)/parasitics/FF.spef && test -s $@

eco-views: $(ECO)/catshark_slow.lib $(ECO)/catshark_typical.lib $(ECO)/catshark_fast.lib

$(ECO)/catshark.lef: $(ECO)/catshark_slow.lib

$(ECO)/catshark_%.lib: $(ECO)/final.def $(ECO_RC)/parasitics/SS.spef flow/top_views.tcl flow/top_clock.tcl $(TOP_SDC)
	CORNERS=$* $(TOP_STAGE_ENV) RESULTS=$(ECO) \
	MACRO_LIBS_TT="$(SRAM_LIBS) $(TOP_TILE_VIEWS)/catshark_tile_typical.lib" \
	VIEW_SPEF=$(ECO_RC)/parasitics/CORNER.spef $(PNR) flow/top_views.tcl > $(ECO)/views_$*.log 2>&1

# netlist, and each mode's constraints as sign-off reads them
$(ECO)/final.v: $(ECO)/final.def flow/tile_netlist.tcl
	RESULTS=$(ECO) $(PNR) flow/tile_netlist.tcl > $(ECO)/netlist.log 2>&1

$(foreach mode,$(HANDOFF_MODES),$(ECO)/catshark_$(mode).sdc): $(ECO)/catshark_%.sdc: constraints/catshark_%.sdc \
  $(ECO)/final.def $(ECO_RC)/parasitics/SS.spef flow/handoff_sdc.tcl
	$(HANDOFF_SDC_ENV) RESULTS=$(ECO) HANDOFF_SPEF=$(ECO_RC)/parasitics/CORNER.spef SDC=$< HANDOFF_SDC=$@ \
	$(PNR) flow/handoff_sdc.tcl > $(ECO)/handoff_sdc_$*.log 2>&1

$(ECO)/pin_order_final.rst: $(ECO)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< > $@
	cmp -s $@ doc/pin_order.rst || \
	  { echo "FAIL: doc/pin_order.rst is not the pin order of $<"; rm $@; exit 1; }

# hand-off set of revision 2: the ECO's block files, with 1.0's tile netlist and extraction
ECO_HANDOFF := build/handoff_eco
ECO_HANDOFF_ENTRIES := catshark.gds:$(ECO)/final.gds:flow/top_gds.py \
  catshark.lef:$(ECO)/catshark.lef:flow/top_views.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),catshark_$(corner).lib:$(ECO)/catshark_$(corner).lib:flow/top_views.tcl) \
  catshark.v:$(ECO)/final.v:flow/tile_netlist.tcl \
  catshark_tile.v:$(TILE)/final.v:flow/tile_netlist.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_$(corner).spef:$(ECO_RC)/parasitics/$(call spef_corner,$(corner)).spef:signoff/catshark_eco.toml) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_tile_$(corner).spef:$(TILE_SIGNOFF_RC)/parasitics/$(call spef_corner,$(corner)).spef:signoff/catshark_tile.toml) \
  $(foreach mode,$(HANDOFF_MODES),catshark_$(mode).sdc:$(ECO)/catshark_$(mode).sdc:flow/handoff_sdc.tcl) \
  catshark_pin_order.rst:$(ECO)/pin_order_final.rst:scripts/pin_order.py
ECO_HANDOFF_SOURCES := $(foreach entry,$(ECO_HANDOFF_ENTRIES),$(word 2,$(subst :, ,$(entry))))
ECO_HANDOFF_CHECK := $(ECO)/handoff_check
ECO_HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(ECO_HANDOFF_CHECK)/$(mode)_$(corner).log))

eco-handoff: $(ECO_HANDOFF)/manifest.tsv

$(ECO)/handoff_copied: $(ECO_HANDOFF_SOURCES) | $(TILE)/final.v
	grep -q 'USE POWER' $(ECO)/catshark.lef && grep -q 'USE GROUND' $(ECO)/catshark.lef && \
	  grep -q '^ *OBS' $(ECO)/catshark.lef || { echo "FAIL: $(ECO)/catshark.lef has no supply pins or no obstructions"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	$(foreach entry,$(ECO_HANDOFF_ENTRIES),cp $(word 2,$(subst :, ,$(entry))) $(ECO_HANDOFF)/$(firstword $(subst :, ,$(entry))) && ) true
	touch $@

$(ECO_HANDOFF_CHECK)/%.log: $(ECO)/handoff_copied scripts/handoff_sdc_check.tcl
	mkdir -p $(@D)
	rm -f $@
	CHECK_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*)),$(SYNTH_VTS)) $(SRAM_LIBS)" \
	CHECK_NETLISTS="$(ECO_HANDOFF)/catshark.v $(ECO_HANDOFF)/catshark_tile.v" CHECK_TOP=catshark \
	CHECK_SDC=$(ECO_HANDOFF)/catshark_$(firstword $(subst _, ,$*)).sdc \
	$(TIMING_STA) scripts/handoff_sdc_check.tcl > $@.tmp 2>&1 || { tail -n 3 $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO_HANDOFF)/manifest.tsv: $(ECO)/handoff_copied $(ECO_HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(ECO_HANDOFF) --commit "$(HANDOFF_COMMIT)" \
	  $(foreach entry,$(ECO_HANDOFF_ENTRIES),--file $(subst :, ,$(entry)))

# the project's own checks on the ECO layout, with the sign-off run's netlist and extraction of it; the chains
# are 1.0's, so the scan trace reads 1.0's placement log for their order
ECO_SIGNOFF := build/signoff/catshark_eco
ECO_SCAN := build/scan_eco
ECO_TIMING := build/timing_eco

.PHONY: eco own-checks-eco signoff-eco

eco: eco-route eco-gds eco-views eco-handoff

own-checks-eco:
	python3 scripts/eco_except.py --check --changes $(ECO)/eco_changes.txt --config signoff/catshark_eco.toml
	$(MAKE) -f scripts/checks.mk check-floorplan-top check-vt-top check-chain-pins check-abutment check-seam-deck \
	  CHECK_TOP_DEF=$(ECO)/final.def CHECK_OUT=build/checks_eco ABUTMENT_GDS=$(ECO)/final.gds \
	  ABUTMENT_LEF=$(ECO)/catshark.lef SEAM_GDS=$(ECO)/final.gds
	$(MAKE) scan-shift-top xcheck-top SIM_OUT=$(ECO_SCAN) SIM_TOP_DEF=$(ECO)/final.def \
	  SIM_TOP_SYNTH=$(ECO_SCAN)/catshark_placed.v \
	  SIM_TOP_RTL="$(ECO_SRC)/rtl/catshark_pkg.sv $(ECO_RTL) $(SIM_MACROS) $(SIM_ICG)"
	$(MAKE) flat-timing clock-check-top model-check-top TIMING=$(ECO_TIMING) TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef TOP_VIEWS=$(ECO)/catshark_VIEW.lib
	$(MAKE) eco-bench eco-bench-old eco-formal equiv-eco eco-cone-check

# revision 2 from 1.0's final database: the ECO, its whole sign-off run, the hand-off set and the own checks
signoff-eco: eco | $(TILE_SIGNOFF_REPORT)
	signoff run signoff/catshark_eco.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -k own-checks-eco

# the removed-cell list check on two bad records of the ECO: one cell fewer, and a count that disagrees; each
# must fail, and the true record must pass
ECO_EXCEPT_BAD := build/eco_except_bad
eco-except-bad:
	mkdir -p $(ECO_EXCEPT_BAD)
	python3 scripts/eco_except.py --check --changes $(ECO)/eco_changes.txt --config signoff/catshark_eco.toml
	awk '/^cells removed: / { print "cells removed: " $$3 - 1; next } /^removed: / && !done { done = 1; next } { print }' \
	  $(ECO)/eco_changes.txt > $(ECO_EXCEPT_BAD)/one_fewer.txt
	sed 's/^cells removed: .*/cells removed: 0/' $(ECO)/eco_changes.txt > $(ECO_EXCEPT_BAD)/count.txt
	@for bad in one_fewer count; do \
	  if python3 scripts/eco_except.py --check --changes $(ECO_EXCEPT_BAD)/$$bad.txt --config signoff/catshark_eco.toml \
	    > $(ECO_EXCEPT_BAD)/$$bad.log 2>&1; then echo "MISSED $$bad: the check passed"; exit 1; \
	  else echo "caught $$bad: $$(tail -n 1 $(ECO_EXCEPT_BAD)/$$bad.log)"; fi; \
	done

.PHONY: eco-except-bad

# picture of the spine with the ECO's cells and the spares highlighted, for the run records
eco-picture: $(ECO)/eco_spine_small.png

$(ECO)/eco_spine.png: $(ECO)/final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2000 MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	openroad -gui -no_splash flow/eco_picture.tcl > $(ECO)/picture.log 2>&1

$(ECO)/eco_spine_small.png: $(ECO)/eco_spine.png
	convert $< -resize 800x -colors 64 PNG8:$@

.PHONY: eco-picture

# every 1.0 register keeps its name in the ECO netlist and, outside the plan, its fan-in; the same check with
# the plan short of DROPPED must fail
eco_cone_check = $(PYTHON) scripts/eco_cone_check.py --before $(TOP)/final.v --after $(ECO)/final.v \
  --lef $(CELL_LEFS) $(SRAM_LEFS) $(TILE)/catshark_tile.lef --registers $(1)

.PHONY: eco-cone-check
eco-cone-check: $(TOP)/final.v $(ECO)/final.v scripts/eco_cone_check.py
	$(call eco_cone_check,$(ECO_REGISTERS))
	@if $(call eco_cone_check,$(filter-out u_reg_chain.dropped,$(ECO_REGISTERS))) > $(ECO)/cone_check_bad.log 2>&1; \
	then echo "MISSED: the check passed with DROPPED left out of the plan"; exit 1; \
	else echo "caught: $$(grep -m 1 '^FAIL' $(ECO)/cone_check_bad.log)"; fi
