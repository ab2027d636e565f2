# equivalence of the netlists with the RTL
EQCHECK := eqcheck
EQUIV_REF := $(SYNTH) ref --names slang
EQUIV := build/equiv

# level names, each level's RTL, and the synthesis and layout results under test
EQUIV_TILE_NAME ?= catshark_tile
EQUIV_TOP_NAME ?= catshark
EQUIV_TILE_RTL ?= $(TILE_RTL)
EQUIV_TOP_RTL ?= $(TOP_PKG) $(TOP_RTL)
EQUIV_TILE_SYNTH ?= $(TILE)/synth.v
EQUIV_TILE_FINAL ?= $(TILE)/final.v
EQUIV_TILE_STAGES ?= $(TILE)/stages
EQUIV_TILE_VIEW ?= $(TILE)/catshark_tile_slow.lib
EQUIV_TOP_SYNTH ?= $(TOP)/synth.v
EQUIV_TOP_STAGES ?= $(TOP)/stages
EQUIV_TOP_DEF ?= $(TOP)/final.def
EQUIV_TOP_LEFS ?= $(TOP_MACRO_LEFS)

EQUIV_TILE := $(EQUIV)/$(EQUIV_TILE_NAME)
EQUIV_TOP := $(EQUIV)/$(EQUIV_TOP_NAME)
EQUIV_TOP_LAYOUT = $(basename $(notdir $(EQUIV_TOP_DEF)))
EQUIV_BAD := $(EQUIV)/$(EQUIV_TILE_NAME)_bad
EQUIV_TILE_LIBS = $(call corner_libs,SS,$(SYNTH_VTS))
EQUIV_TOP_LIBS = $(EQUIV_TILE_LIBS) $(SRAM_LIBS) $(EQUIV_TILE_VIEW)

.PHONY: equiv-tile equiv-top equiv-bad

equiv-tile: $(EQUIV_TILE)/synth.pass $(EQUIV_TILE)/final.pass
equiv-top: $(EQUIV_TOP)/synth.pass

# the routed tile's netlist, without taps and fill
$(TILE)/final.v: $(TILE)/final.def flow/tile_netlist.tcl
	RESULTS=$(TILE) $(PNR) flow/tile_netlist.tcl > $(TILE)/netlist.log 2>&1

# references, read as synthesis reads the RTL; the scan outputs are tied low in the RTL and are
# left out of both sides
$(EQUIV_TILE)/in/ref.v: $(EQUIV_TILE_RTL) tools/equiv.mk
	mkdir -p $(@D)
	$(EQUIV_REF) --top $(EQUIV_TILE_NAME) $(addprefix --lib ,$(EQUIV_TILE_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(EQUIV_TILE_RTL) > $(@D)/ref.log 2>&1

$(EQUIV_TOP)/in/ref.v: $(EQUIV_TOP_RTL) $(EQUIV_TILE_VIEW) tools/equiv.mk
	mkdir -p $(@D)
	$(EQUIV_REF) --top $(EQUIV_TOP_NAME) $(addprefix --lib ,$(EQUIV_TOP_LIBS)) --blackbox $(EQUIV_TILE_NAME) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(EQUIV_TOP_RTL) > $(@D)/ref.log 2>&1

# netlists and the synthesis stages; the checker reads its inputs one folder below its own
$(EQUIV_TILE)/in/synth.v: $(EQUIV_TILE_SYNTH) scripts/remove_ports.py
	mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ $(EQUIV_TILE_NAME) scan_out

$(EQUIV_TILE)/in/final.v: $(EQUIV_TILE_FINAL) scripts/remove_ports.py
	mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ $(EQUIV_TILE_NAME) scan_out

$(EQUIV_TOP)/in/synth.v: $(EQUIV_TOP_SYNTH) scripts/remove_ports.py
	mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ $(EQUIV_TOP_NAME) scan_out

$(EQUIV_TILE)/in/stages/hints.lec: $(EQUIV_TILE_SYNTH)
	rm -rf $(@D)
	cp -r $(EQUIV_TILE_STAGES) $(@D)

$(EQUIV_TOP)/in/stages/hints.lec: $(EQUIV_TOP_SYNTH)
	rm -rf $(@D)
	cp -r $(EQUIV_TOP_STAGES) $(@D)

# job files; the checker takes no path through the build link, so libraries go by their real paths
comma := ,
equiv_liberty = [$(subst ' ','$(comma) ',$(foreach lib,$(realpath $(1)),'$(lib)'))]

.PRECIOUS: $(EQUIV_TILE)/%.yaml $(EQUIV_TOP)/%.yaml

$(EQUIV_TILE)/%.yaml: tools/equiv_tile.yaml
	mkdir -p $(@D)
	sed -e "s#@NETLIST@#$*#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TILE_LIBS))#" -e "s#@TOP@#$(EQUIV_TILE_NAME)#g" \
	  $< > $@

# the routed top's proof has a shorter budget than the synthesized one's, to bound the layout lane
EQUIV_TOP_BUDGET = 540
$(EQUIV_TOP)/$(EQUIV_TOP_LAYOUT).yaml: EQUIV_TOP_BUDGET = 240

$(EQUIV_TOP)/%.yaml: tools/equiv_top.yaml $(EQUIV_TILE_VIEW)
	mkdir -p $(@D)
	sed -e "s#@NETLIST@#$*#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TOP_LIBS))#" -e "s#@TOP@#$(EQUIV_TOP_NAME)#g" \
	  -e "s#@BUDGET@#$(EQUIV_TOP_BUDGET)#" $< > $@

# only exit 0 passes; 1 is a difference, 2 no answer within the budget
$(EQUIV_TILE)/%.pass: $(EQUIV_TILE)/%.yaml $(EQUIV_TILE)/in/%.v $(EQUIV_TILE)/in/ref.v $(EQUIV_TILE)/in/stages/hints.lec
	rm -f $@
	cd $$(realpath $(@D)) && $(EQCHECK) --config $*.yaml > $*.out 2>&1 || { tail -n 4 $*.out; exit 1; }
	tail -n 1 $(@D)/$*.out
	touch $@

$(EQUIV_TOP)/%.pass: $(EQUIV_TOP)/%.yaml $(EQUIV_TOP)/in/%.v $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/stages/hints.lec
	rm -f $@
	cd $$(realpath $(@D)) && $(EQCHECK) --config $*.yaml > $*.out 2>&1 || { tail -n 4 $*.out; exit 1; }
	tail -n 1 $(@D)/$*.out
	touch $@

# the routed top's last netlist, written from the flow's final DEF and named after it (final, or route where
# the flow stops before its ECO)
.PHONY: equiv-top-layout equiv-top-layout-bad
equiv-top-layout: $(EQUIV_TOP)/$(EQUIV_TOP_LAYOUT).pass

$(EQUIV_TOP)/layout/$(EQUIV_TOP_LAYOUT).v: $(EQUIV_TOP_DEF) flow/top_netlist.tcl
	mkdir -p $(@D)
	DEF=$< MACRO_LEFS="$(EQUIV_TOP_LEFS)" NETLIST=$@ $(PNR) flow/top_netlist.tcl > $(@D)/netlist.log 2>&1

# the chains reach the tiles' scan inputs, which the RTL ties low, so the copy under test ties them low again;
# the tile's own proof holds scan_en at 0 against a tile RTL that reads no scan input
$(EQUIV_TOP)/in/$(EQUIV_TOP_LAYOUT).v: $(EQUIV_TOP)/layout/$(EQUIV_TOP_LAYOUT).v scripts/remove_ports.py scripts/tie_pins.py
	mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $(<:.v=_ports.v) $(EQUIV_TOP_NAME) scan_out
	$(PYTHON) scripts/tie_pins.py $(<:.v=_ports.v) $@ $(EQUIV_TILE_NAME) scan_in

# the check seen to fail on the routed top: one AND gate made an OR must end in exit 1. A difference took
# longer to find than the proof of the good netlist, so this job keeps the synthesized proof's budget
EQUIV_TOP_BAD = $(EQUIV_TOP)_$(EQUIV_TOP_LAYOUT)_bad
equiv-top-layout-bad: $(EQUIV_TOP)/in/$(EQUIV_TOP_LAYOUT).v $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/stages/hints.lec \
  scripts/swap_cell.py
	rm -rf $(EQUIV_TOP_BAD)
	mkdir -p $(EQUIV_TOP_BAD)/in
	cp -r $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/ref.v.boxes $(EQUIV_TOP)/in/stages $(EQUIV_TOP_BAD)/in/
	sed -e "s#@NETLIST@#$(EQUIV_TOP_LAYOUT)#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TOP_LIBS))#" \
	  -e "s#@TOP@#$(EQUIV_TOP_NAME)#g" -e "s#@BUDGET@#$(EQUIV_TOP_BUDGET)#" tools/equiv_top.yaml > $(EQUIV_TOP_BAD)/$(EQUIV_TOP_LAYOUT).yaml
	$(PYTHON) scripts/swap_cell.py $(EQUIV_TOP)/in/$(EQUIV_TOP_LAYOUT).v $(EQUIV_TOP_BAD)/in/$(EQUIV_TOP_LAYOUT).v \
	  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
	cd $$(realpath $(EQUIV_TOP_BAD)) && \
	  { $(EQCHECK) --config $(EQUIV_TOP_LAYOUT).yaml > $(EQUIV_TOP_LAYOUT).out 2>&1; echo $$? > $(EQUIV_TOP_LAYOUT).rc; }
	tail -n 1 $(EQUIV_TOP_BAD)/$(EQUIV_TOP_LAYOUT).out
	test "$$(cat $(EQUIV_TOP_BAD)/$(EQUIV_TOP_LAYOUT).rc)" = 1

# the check seen to fail: the tile's netlist with one AND gate made an OR must end in exit 1
equiv-bad: $(EQUIV_TILE)/in/ref.v $(EQUIV_TILE)/in/stages/hints.lec scripts/swap_cell.py
	rm -rf $(EQUIV_BAD)
	mkdir -p $(EQUIV_BAD)/in
	cp -r $(EQUIV_TILE)/in/ref.v $(EQUIV_TILE)/in/ref.v.boxes $(EQUIV_TILE)/in/stages $(EQUIV_BAD)/in/
	$(PYTHON) scripts/remove_ports.py $(EQUIV_TILE_SYNTH) $(EQUIV_BAD)/synth.v $(EQUIV_TILE_NAME) scan_out
	$(PYTHON) scripts/swap_cell.py $(EQUIV_BAD)/synth.v $(EQUIV_BAD)/in/synth.v AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
	sed -e "s#@NETLIST@#synth#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TILE_LIBS))#" \
	  -e "s#@TOP@#$(EQUIV_TILE_NAME)#g" tools/equiv_tile.yaml > $(EQUIV_BAD)/synth.yaml
	cd $$(realpath $(EQUIV_BAD)) && { $(EQCHECK) --config synth.yaml > synth.out 2>&1; echo $$? > synth.rc; }
	tail -n 1 $(EQUIV_BAD)/synth.out
	test "$$(cat $(EQUIV_BAD)/synth.rc)" = 1

# revision 2, laid out by the top's flow from the patched RTL: its synthesized and its routed netlist
.PHONY: equiv-rev2 equiv-rev2-layout equiv-rev2-layout-bad
equiv-rev2: eco-sources
	$(MAKE) $(REV2_VARS) EQUIV=build/equiv_rev2 equiv-top

equiv-rev2-layout equiv-rev2-layout-bad: equiv-rev2-%: eco-sources
	$(MAKE) $(REV2_VARS) EQUIV=build/equiv_rev2 equiv-top-$*
