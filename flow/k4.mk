# catshark_k4, the four-slice derivative: sources derived from revision 2's, then each level built as 1.0's
K4 := build/catshark_k4
K4_TILE := build/catshark_k4_tile
K4_SRC := $(K4)/src

.PHONY: k4-sources

# the derivative's RTL, bench, model and cases; made aside and only changed files replaced, as for revision 2
k4-sources: $(K4_SRC)/applied

$(K4_SRC)/applied: $(ECO_SRC)/applied scripts/derive_k4.sh $(wildcard k4/*.patch)
	scripts/derive_k4.sh $(ECO_SRC) $(K4)/src.next
	$(PYTHON) $(K4)/src.next/model/gen_cases.py --out $(K4)/src.next/tests/cases > $(K4)/src.next/cases.log
	mkdir -p $(K4_SRC)
	rsync -rc --delete $(K4)/src.next/ $(K4_SRC)/
	rm -rf $(K4)/src.next
	touch $@

# derivative's RTL file lists
K4_TILE_RTL = $(K4_SRC)/rtl/catshark_pkg.sv $(K4_SRC)/rtl/clock_gate.sv $(sort $(wildcard $(K4_SRC)/rtl/tile_*.sv)) \
  $(K4_SRC)/rtl/catshark_k4_tile.sv
K4_RTL = $(filter-out $(K4_SRC)/rtl/catshark_pkg.sv,$(sort $(wildcard $(K4_SRC)/rtl/*.sv)))
K4_TILE_SDC := k4/catshark_k4_tile_func.sdc
K4_SDC := k4/catshark_k4_func.sdc

.PHONY: k4-tile-synth k4-tile-floorplan k4-tile-place k4-tile-cts k4-tile-route k4-tile-gds k4-tile-views \
  k4-tile-early k4-tile

# tile, with 1.0's scripts; the netlist follows the derived tile RTL alone
k4-tile-synth: $(K4_TILE)/synth.v
k4-tile-floorplan: $(K4_TILE)/floorplan.def
k4-tile-place: $(K4_TILE)/placed.def
k4-tile-cts: $(K4_TILE)/cts.def
k4-tile-route: $(K4_TILE)/final.def
k4-tile: k4-tile-route k4-tile-gds k4-tile-views

$(K4_TILE)/synth.v: $(K4_SRC)/applied $(K4_TILE_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(K4_TILE)
	SYNTH_OUT=$(K4_TILE) SYNTH_TOP=catshark_k4_tile SYNTH_FILES="$(K4_TILE_RTL)" \
	SYNTH_SDC=$(K4_TILE_SDC) SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS))" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(SYNTH_SCRIPT) > $(K4_TILE)/synth.log 2>&1

$(K4_TILE)/floorplan.def: $(K4_TILE)/synth.v flow/tile_floorplan.tcl flow/tile_grid.tcl flow/platform.tcl flow/scan.tcl
	DESIGN=catshark_k4_tile RESULTS=$(K4_TILE) NETLIST=$(K4_TILE)/synth.v SDC=$(K4_TILE_SDC) \
	$(PNR) flow/tile_floorplan.tcl > $(K4_TILE)/floorplan.log 2>&1

$(K4_TILE)/placed.def: $(K4_TILE)/floorplan.def flow/tile_place.tcl
	RESULTS=$(K4_TILE) SDC=$(K4_TILE_SDC) $(PNR) flow/tile_place.tcl > $(K4_TILE)/place.log 2>&1

$(K4_TILE)/cts.def: $(K4_TILE)/placed.def flow/tile_cts.tcl
	RESULTS=$(K4_TILE) SDC=$(K4_TILE_SDC) $(PNR) flow/tile_cts.tcl > $(K4_TILE)/cts.log 2>&1

$(K4_TILE)/final.def: $(K4_TILE)/cts.def flow/tile_route.tcl
	RESULTS=$(K4_TILE) SDC=$(K4_TILE_SDC) $(PNR) flow/tile_route.tcl > $(K4_TILE)/route.log 2>&1

k4-tile-gds: $(K4_TILE)/final.gds

$(K4_TILE)/final.gds: $(K4_TILE)/final.def $(TILE)/klayout.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=catshark_k4_tile -rd in_def=$(K4_TILE)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(K4_TILE)/gds.log 2>&1

$(K4_TILE)/final.v: $(K4_TILE)/final.def flow/tile_netlist.tcl
	RESULTS=$(K4_TILE) $(PNR) flow/tile_netlist.tcl > $(K4_TILE)/netlist.log 2>&1

k4-tile-early: $(K4_TILE)/placed.def
	signoff run signoff/catshark_k4_tile.toml --early $(K4_TILE)/placed.def --out build/signoff/catshark_k4_tile_early
