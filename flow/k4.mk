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

# the netlists follow the derived files' content: the derivation replaces only files that changed
$(K4_SRC)/rtl/%.sv: | $(K4_SRC)/applied ;

$(K4_TILE)/synth.v: $(K4_TILE_RTL) $(K4_TILE_SDC) $(SYNTH_SCRIPT) | $(K4_SRC)/applied
	mkdir -p $(K4_TILE)
	SYNTH_OUT=$(K4_TILE) SYNTH_TOP=catshark_k4_tile SYNTH_FILES="$(K4_TILE_RTL)" \
	SYNTH_SDC=$(K4_TILE_SDC) SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS))" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(SYNTH_SCRIPT) > $(K4_TILE)/synth.log 2>&1

$(K4_TILE)/floorplan.def: $(K4_TILE)/synth.v flow/tile_floorplan.tcl flow/tile_grid.tcl flow/platform.tcl flow/scan.tcl
	TILE_DESIGN=catshark_k4_tile RESULTS=$(K4_TILE) NETLIST=$(K4_TILE)/synth.v SDC=$(K4_TILE_SDC) \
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

# tile views from the tree stage, for the top's synthesis and placement until the tile is routed
K4_TILE_VIEW_STAGE ?= cts
.PHONY: k4-tile-views
k4-tile-views: $(foreach corner,slow typical fast,$(K4_TILE)/catshark_k4_tile_$(corner).lib)

$(K4_TILE)/catshark_k4_tile.lef: $(K4_TILE)/catshark_k4_tile_slow.lib

$(K4_TILE)/catshark_k4_tile_%.lib: $(K4_TILE)/$(K4_TILE_VIEW_STAGE).def flow/tile_views.tcl
	CORNERS=$* STAGE=$(K4_TILE_VIEW_STAGE) TILE_DESIGN=catshark_k4_tile RESULTS=$(K4_TILE) SDC=$(K4_TILE_SDC) \
	$(PNR) flow/tile_views.tcl > $(K4_TILE)/views_$*.log 2>&1

# top
K4_MACRO_LEFS = $(SRAM_LEFS) $(K4_TILE)/catshark_k4_tile.lef
K4_EARLY_LIBS_SS = $(SRAM_LIBS) $(K4_TILE)/catshark_k4_tile_slow.lib
K4_EARLY_LIBS_FF = $(SRAM_LIBS) $(K4_TILE)/catshark_k4_tile_fast.lib
K4_NAMES = TOP_DESIGN=catshark_k4 TILE_DESIGN=catshark_k4_tile

.PHONY: k4-synth k4-floorplan k4-place k4-picture
k4-synth: $(K4)/synth.v
k4-floorplan: $(K4)/floorplan.def
k4-place: $(K4)/placed.def

$(K4)/synth.v: $(K4_SRC)/rtl/catshark_pkg.sv $(K4_RTL) $(K4_SDC) $(SYNTH_SCRIPT) $(K4_TILE)/catshark_k4_tile_slow.lib | $(K4_SRC)/applied
	mkdir -p $(K4)
	SYNTH_OUT=$(K4) SYNTH_TOP=catshark_k4 SYNTH_FILES="$(K4_SRC)/rtl/catshark_pkg.sv $(K4_RTL)" \
	SYNTH_BLACKBOX=catshark_k4_tile SYNTH_SDC=$(K4_SDC) \
	SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS)) $(SRAM_LIBS) $(K4_TILE)/catshark_k4_tile_slow.lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(K4_TILE)/catshark_k4_tile.lef" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(K4)/synth.log 2>&1

$(K4)/floorplan.def: $(K4)/synth.v $(K4_TILE)/catshark_k4_tile.lef $(K4_TILE)/catshark_k4_tile_fast.lib \
  flow/top_floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl flow/top_grid.tcl flow/platform.tcl flow/scan.tcl
	$(K4_NAMES) RESULTS=$(K4) NETLIST=$(K4)/synth.v SDC=$(K4_SDC) MACRO_LEFS="$(K4_MACRO_LEFS)" \
	MACRO_LIBS_SS="$(K4_EARLY_LIBS_SS)" MACRO_LIBS_FF="$(K4_EARLY_LIBS_FF)" \
	$(PNR) flow/top_floorplan.tcl > $(K4)/floorplan.log 2>&1

$(K4)/placed.def: $(K4)/floorplan.def flow/top_place.tcl flow/top_scan.tcl flow/top_stages.tcl flow/platform.tcl flow/scan.tcl
	$(K4_NAMES) WING_STAGES=1 RESULTS=$(K4) SDC=$(K4_SDC) MACRO_LEFS="$(K4_MACRO_LEFS)" \
	MACRO_LIBS_SS="$(K4_EARLY_LIBS_SS)" MACRO_LIBS_FF="$(K4_EARLY_LIBS_FF)" \
	$(PNR) flow/top_place.tcl > $(K4)/place.log 2>&1

k4-picture: $(K4)/placed_small.png

$(K4)/placed.png: $(K4)/placed.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2400 MACRO_LEFS="$(K4_MACRO_LEFS)" \
	openroad -no_splash -exit flow/top_picture.tcl > $(K4)/picture.log 2>&1

$(K4)/placed_small.png: $(K4)/placed.png
	convert $< -resize 1000x -colors 64 PNG8:$@

# views of the routed tile from its sign-off extraction, one session a corner; the tree and every later
# stage of the top time the tiles by these
K4_TILE_VIEWS := $(K4)/tile_views
K4_TILE_RC := build/signoff/k4_tile_parasitics
K4_ROUTED_LIBS_SS = $(SRAM_LIBS) $(K4_TILE_VIEWS)/catshark_k4_tile_slow.lib
K4_ROUTED_LIBS_FF = $(SRAM_LIBS) $(K4_TILE_VIEWS)/catshark_k4_tile_fast.lib
.PHONY: k4-top-tile-views
k4-top-tile-views: $(foreach corner,slow typical fast,$(K4_TILE_VIEWS)/catshark_k4_tile_$(corner).lib)

$(K4_TILE_RC)/parasitics/SS.spef: $(K4_TILE)/final.def
	signoff run signoff/catshark_k4_tile.toml --only parasitics -j 4 --out $(K4_TILE_RC)
	test -s $(K4_TILE_RC)/parasitics/TT.spef && test -s $(K4_TILE_RC)/parasitics/FF.spef && test -s $@

$(K4_TILE_VIEWS)/catshark_k4_tile_%.lib: $(K4_TILE)/final.def $(K4_TILE_RC)/parasitics/SS.spef flow/tile_views.tcl
	mkdir -p $(K4_TILE_VIEWS)
	ln -sf $(abspath $(K4_TILE)/final.odb) $(K4_TILE_VIEWS)/final.odb
	CORNERS=$* STAGE=final TILE_DESIGN=catshark_k4_tile RESULTS=$(K4_TILE_VIEWS) SDC=$(K4_TILE_SDC) \
	VIEW_SPEF=$(K4_TILE_RC)/parasitics/CORNER.spef \
	$(PNR) flow/tile_views.tcl > $(K4_TILE_VIEWS)/views_$*.log 2>&1

# the tile's clock tree latency at SS, midway between the views' early and late paths at the slew that the
# tiles' tree gives their pins
K4_TILE_CLOCK_LATENCY ?= 187
K4_STAGE_ENV = $(K4_NAMES) TILE_CLOCK_TREE=1 TILE_CLOCK_LATENCY=$(K4_TILE_CLOCK_LATENCY) SRAM_CLOCK_REACH=150 RESULTS=$(K4) SDC=$(K4_SDC) MACRO_LEFS="$(K4_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(K4_ROUTED_LIBS_SS)" MACRO_LIBS_FF="$(K4_ROUTED_LIBS_FF)"

.PHONY: k4-cts
k4-cts: $(K4)/cts.def

$(K4)/cts.def: $(K4)/placed.def $(K4_TILE_VIEWS)/catshark_k4_tile_slow.lib $(K4_TILE_VIEWS)/catshark_k4_tile_fast.lib flow/top_tile_clock.tcl \
  flow/top_cts.tcl flow/top_clock.tcl
	$(K4_STAGE_ENV) $(PNR) flow/top_cts.tcl > $(K4)/cts.log 2>&1

.PHONY: k4-route
k4-route: $(K4)/route.def

$(K4)/route.def: $(K4)/cts.def flow/top_route.tcl flow/top_clock.tcl
	$(K4_STAGE_ENV) $(PNR) flow/top_route.tcl > $(K4)/route.log 2>&1

# the grant bound of the derivative's collect, behind the wing stages, with its bad input
.PHONY: k4-formal
k4-formal: k4-sources
	python3 k4/formal/rr_bound_stage.py --out build/formal/rr_bound_stage --bad-depth 72
include scripts/k4_checks.mk

# the top's constraints and taps on the placed top, with the routed tile's views
.PHONY: k4-early
k4-early: $(K4)/placed.def $(foreach corner,slow typical fast,$(K4_TILE_VIEWS)/catshark_k4_tile_$(corner).lib)
	signoff run signoff/catshark_k4.toml --early $(K4)/placed.def --out build/signoff/catshark_k4_early

# the sign-off extraction of the routed top, for the hold ECO
K4_ROUTE_RC := build/signoff/k4_route_parasitics
$(K4_ROUTE_RC)/parasitics/SS.spef: $(K4)/route.def \
  $(foreach corner,slow typical fast,$(K4_TILE_VIEWS)/catshark_k4_tile_$(corner).lib)
	signoff run signoff/catshark_k4.toml -D stage=route --only parasitics -j 8 --out $(K4_ROUTE_RC)
	test -s $(K4_ROUTE_RC)/parasitics/FF.spef && test -s $@

# hold and setup repaired on the sign-off extraction, new cells placed, their nets routed again, in two
# rounds: the second on the extraction of the first round's layout
.PHONY: k4-final k4-gds
k4-final: $(K4)/final.def
$(K4)/eco1.def: $(K4)/route.def $(K4_ROUTE_RC)/parasitics/SS.spef flow/top_eco.tcl
	$(K4_STAGE_ENV) ECO_SPEF=$(K4_ROUTE_RC)/parasitics/CORNER.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP=1 \
	ECO_FINISH=eco1 $(PNR) flow/top_eco.tcl > $(K4)/eco1.log 2>&1

K4_ECO1_RC := build/signoff/k4_eco1_parasitics
$(K4_ECO1_RC)/parasitics/SS.spef: $(K4)/eco1.def \
  $(foreach corner,slow typical fast,$(K4_TILE_VIEWS)/catshark_k4_tile_$(corner).lib)
	signoff run signoff/catshark_k4.toml -D stage=eco1 --only parasitics -j 8 --out $(K4_ECO1_RC)
	test -s $(K4_ECO1_RC)/parasitics/FF.spef && test -s $@

$(K4)/final.def: $(K4)/eco1.def $(K4_ECO1_RC)/parasitics/SS.spef flow/top_eco.tcl
	$(K4_STAGE_ENV) ECO_SPEF=$(K4_ECO1_RC)/parasitics/CORNER.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP=1 \
	ECO_START=eco1 ECO_SETUP_MARGIN=10 $(PNR) flow/top_eco.tcl > $(K4)/eco.log 2>&1

# GDS with the cells', the tile's and the SRAMs' layouts
k4-gds: $(K4)/final.gds
$(K4)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(K4)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CELL_LEFS) $(K4_MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' $< > $@

K4_GDS_INPUTS = $(CELL_GDS) $(wildcard $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)) $(K4_TILE)/final.gds

$(K4)/final.gds: $(K4)/final.def $(K4)/klayout.lyt $(K4_TILE)/final.gds flow/top_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=catshark_k4 -rd in_def=$(K4)/final.def \
	  -rd in_files="$(K4_GDS_INPUTS)" -rd tech_file=$(K4)/klayout.lyt -rd out_file=$@ \
	  -r flow/top_gds.py > $(K4)/gds.log 2>&1

# pictures of the routed top
$(K4)/route.png: $(K4)/final.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2400 MACRO_LEFS="$(K4_MACRO_LEFS)" \
	openroad -no_splash -exit flow/top_picture.tcl > $(K4)/route_picture.log 2>&1

$(K4)/route_small.png: $(K4)/route.png
	convert $< -resize 1000x -colors 64 PNG8:$@

# the sign-off extraction of the final top, and the top's views from it, one session a corner
K4_FINAL_RC := build/signoff/k4_final_parasitics
$(K4_FINAL_RC)/parasitics/SS.spef: $(K4)/final.def $(K4)/final.gds $(K4)/synth.v $(K4_TILE)/final.gds \
  $(foreach corner,slow typical fast,$(K4_TILE_VIEWS)/catshark_k4_tile_$(corner).lib)
	signoff run signoff/catshark_k4.toml --only parasitics -j 4 --out $(K4_FINAL_RC)
	test -s $(K4_FINAL_RC)/parasitics/TT.spef && test -s $(K4_FINAL_RC)/parasitics/FF.spef && test -s $@

.PHONY: k4-views
k4-views: $(K4)/catshark_k4_slow.lib $(K4)/catshark_k4_typical.lib $(K4)/catshark_k4_fast.lib

$(K4)/catshark_k4.lef: $(K4)/catshark_k4_slow.lib

$(K4)/catshark_k4_%.lib: $(K4)/final.def $(K4_FINAL_RC)/parasitics/SS.spef flow/top_views.tcl flow/top_clock.tcl $(K4_SDC)
	CORNERS=$* $(K4_STAGE_ENV) MACRO_LIBS_TT="$(SRAM_LIBS) $(K4_TILE_VIEWS)/catshark_k4_tile_typical.lib" \
	VIEW_SPEF=$(K4_FINAL_RC)/parasitics/CORNER.spef $(PNR) flow/top_views.tcl > $(K4)/views_$*.log 2>&1

# hand-off set of the derivative: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and the pin
# order, with the manifest; the SDC are those that the hand-off check reads on the routed netlists
K4_HANDOFF_SET := build/handoff_k4

$(K4)/final.v: $(K4)/final.def flow/tile_netlist.tcl
	RESULTS=$(K4) $(PNR) flow/tile_netlist.tcl > $(K4)/netlist.log 2>&1

$(K4)/pin_order_final.rst: $(K4)/final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< > $@

K4_HANDOFF_ENTRIES := catshark_k4.gds:$(K4)/final.gds:flow/top_gds.py \
  catshark_k4.lef:$(K4)/catshark_k4.lef:flow/top_views.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),catshark_k4_$(corner).lib:$(K4)/catshark_k4_$(corner).lib:flow/top_views.tcl) \
  catshark_k4.v:$(K4)/final.v:flow/tile_netlist.tcl \
  catshark_k4_tile.v:$(K4_TILE)/final.v:flow/tile_netlist.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_k4_$(corner).spef:$(K4_FINAL_RC)/parasitics/$(call spef_corner,$(corner)).spef:signoff/catshark_k4.toml) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    catshark_k4_tile_$(corner).spef:$(K4_TILE_RC)/parasitics/$(call spef_corner,$(corner)).spef:signoff/catshark_k4_tile.toml) \
  $(foreach mode,$(HANDOFF_MODES),catshark_k4_$(mode).sdc:$(K4_HANDOFF)/catshark_k4_$(mode).sdc:flow/handoff_sdc.tcl) \
  catshark_k4_pin_order.rst:$(K4)/pin_order_final.rst:scripts/pin_order.py
K4_HANDOFF_SOURCES := $(foreach entry,$(K4_HANDOFF_ENTRIES),$(word 2,$(subst :, ,$(entry))))

.PHONY: handoff-k4
handoff-k4:
	$(MAKE) k4-tile-links k4-top-links
	$(MAKE) $(K4_HANDOFF_SET)/manifest.tsv

$(K4)/handoff_copied: $(K4_HANDOFF_SOURCES)
	grep -q 'USE POWER' $(K4)/catshark_k4.lef && grep -q 'USE GROUND' $(K4)/catshark_k4.lef && \
	  grep -q '^ *OBS' $(K4)/catshark_k4.lef || { echo "FAIL: $(K4)/catshark_k4.lef has no supply pins or no obstructions"; exit 1; }
	rm -rf $(K4_HANDOFF_SET)
	mkdir -p $(K4_HANDOFF_SET)
	$(foreach entry,$(K4_HANDOFF_ENTRIES),cp $(word 2,$(subst :, ,$(entry))) $(K4_HANDOFF_SET)/$(firstword $(subst :, ,$(entry))) && ) true
	touch $@

$(K4_HANDOFF_SET)/manifest.tsv: $(K4)/handoff_copied scripts/handoff_manifest.py
	$(MAKE) k4-handoff-check
	$(PYTHON) scripts/handoff_manifest.py --folder $(K4_HANDOFF_SET) --commit "$(HANDOFF_COMMIT)" \
	  $(foreach entry,$(K4_HANDOFF_ENTRIES),--file $(subst :, ,$(entry)))

# the derivative from its RTL: both levels to GDS with views, both sign-off runs, the hand-off set and the own
# checks; the top's levels check reads the tile's run, so the tile signs off first
.PHONY: signoff-k4
signoff-k4: k4-tile k4-gds k4-views
	signoff run signoff/catshark_k4_tile.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/catshark_k4.toml -j $(SIGNOFF_JOBS)
	$(MAKE) handoff-k4
	$(MAKE) -k own-checks-k4
