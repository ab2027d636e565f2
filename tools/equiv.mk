# equivalence of the netlists with the RTL
EQCHECK := eqcheck
EQUIV_REF := $(SYNTH) ref --names slang
EQUIV := build/equiv

# level names, each level's RTL, and the synthesis and layout results under test
EQUIV_TILE_NAME ?= catshark_tile
EQUIV_TOP_NAME ?= catshark
EQUIV_TILE_RTL ?= $(TILE_RTL)
EQUIV_TOP_RTL ?= rtl/catshark_pkg.sv $(TOP_RTL)
EQUIV_TILE_SYNTH ?= $(TILE)/synth.v
EQUIV_TILE_FINAL ?= $(TILE)/final.v
EQUIV_TILE_STAGES ?= $(TILE)/stages
EQUIV_TILE_VIEW ?= $(TILE)/catshark_tile_slow.lib
EQUIV_TOP_SYNTH ?= $(TOP)/synth.v
EQUIV_TOP_STAGES ?= $(TOP)/stages

EQUIV_TILE := $(EQUIV)/$(EQUIV_TILE_NAME)
EQUIV_TOP := $(EQUIV)/$(EQUIV_TOP_NAME)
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

$(EQUIV_TOP)/%.yaml: tools/equiv_top.yaml $(EQUIV_TILE_VIEW)
	mkdir -p $(@D)
	sed -e "s#@NETLIST@#$*#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TOP_LIBS))#" -e "s#@TOP@#$(EQUIV_TOP_NAME)#g" \
	  $< > $@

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

# revision 2: the patched RTL's synthesized netlist against that RTL, read from the patched copies
EQUIV_ECO := $(EQUIV)/catshark_eco
EQUIV_ECO_BUILD := build/catshark_eco
EQUIV_ECO_RTL = $(filter-out $(EQUIV_ECO_BUILD)/src/rtl/catshark_pkg.sv,$(sort $(wildcard $(EQUIV_ECO_BUILD)/src/rtl/*.sv)))

.PHONY: equiv-eco
equiv-eco: $(EQUIV_ECO)/synth.pass

$(EQUIV_ECO)/in/ref.v: eco/rtl.patch $(TOP_RTL) $(TILE)/catshark_tile_slow.lib tools/equiv.mk | $(EQUIV_ECO_BUILD)/src/applied
	mkdir -p $(@D)
	$(EQUIV_REF) --top catshark $(addprefix --lib ,$(EQUIV_TOP_LIBS)) --blackbox catshark_tile \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(EQUIV_ECO_BUILD)/src/rtl/catshark_pkg.sv \
	  $(EQUIV_ECO_RTL) > $(@D)/ref.log 2>&1

$(EQUIV_ECO)/in/synth.v: $(EQUIV_ECO_BUILD)/synth.v scripts/remove_ports.py
	mkdir -p $(@D)
	$(PYTHON) scripts/remove_ports.py $< $@ catshark scan_out

$(EQUIV_ECO)/in/stages/hints.lec: $(EQUIV_ECO_BUILD)/synth.v
	rm -rf $(@D)
	cp -r $(EQUIV_ECO_BUILD)/stages $(@D)

.PRECIOUS: $(EQUIV_ECO)/%.yaml

$(EQUIV_ECO)/%.yaml: tools/equiv_top.yaml $(TILE)/catshark_tile_slow.lib
	mkdir -p $(@D)
	sed -e "s#@NETLIST@#$*#g" -e "s#@LIBERTY@#$(call equiv_liberty,$(EQUIV_TOP_LIBS))#" -e "s#@TOP@#catshark#g" $< > $@

$(EQUIV_ECO)/%.pass: $(EQUIV_ECO)/%.yaml $(EQUIV_ECO)/in/%.v $(EQUIV_ECO)/in/ref.v $(EQUIV_ECO)/in/stages/hints.lec
	rm -f $@
	cd $$(realpath $(@D)) && $(EQCHECK) --config $*.yaml > $*.out 2>&1 || { tail -n 4 $*.out; exit 1; }
	tail -n 1 $(@D)/$*.out
	touch $@
