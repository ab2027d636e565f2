PYTHON ?= python3
TOP_SDC := constraints/catshark_func.sdc
TOP_MACRO_LEFS = $(SRAM_LEFS) $(TILE)/catshark_tile.lef
TOP_MACRO_LIBS_SS = $(SRAM_LIBS) $(TILE)/catshark_tile_slow.lib
TOP_MACRO_LIBS_FF = $(SRAM_LIBS) $(TILE)/catshark_tile_fast.lib

.PHONY: top-pins top-picture top-tile-views top-cts top-route top-gds top-views

# floorplan: outline, macros, pins, taps, grid and scan flops
top-floorplan: $(TOP)/floorplan.def

$(TOP)/floorplan.def: $(TOP)/synth.v $(TILE)/catshark_tile.lef $(TILE)/catshark_tile_slow.lib $(TILE)/catshark_tile_fast.lib \
  flow/top_floorplan.tcl flow/top_macros.tcl \
  flow/top_pins.tcl flow/top_grid.tcl flow/platform.tcl flow/scan.tcl
	RESULTS=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	MACRO_LIBS_SS="$(TOP_MACRO_LIBS_SS)" MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" \
	$(PNR) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1

# placement, scan stitching and repair
top-place: $(TOP)/placed.def

$(TOP)/placed.def: $(TOP)/floorplan.def flow/top_place.tcl flow/top_scan.tcl flow/platform.tcl flow/scan.tcl
	RESULTS=$(TOP) SDC=$(TOP_SDC) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	MACRO_LIBS_SS="$(TOP_MACRO_LIBS_SS)" MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" \
	$(PNR) flow/top_place.tcl > $(TOP)/place.log 2>&1

# pin order table for the modem's front end
top-pins: doc/pin_order.rst

doc/pin_order.rst: $(TOP)/placed.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(TOP)/placed.def > $(TOP)/pin_order.rst
	cp $(TOP)/pin_order.rst $@

# pictures of the placed top, a large one for review and a small one for the run records
top-picture: $(TOP)/placed.png $(TOP)/placed_small.png

$(TOP)/placed.png: $(TOP)/placed.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2400 MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	openroad -no_splash -exit flow/top_picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/placed_small.png: $(TOP)/placed.png
	convert $< -resize 1000x -colors 64 PNG8:$@

# views of the routed tile, written by the tile's own view script into the top's folder from the
# sign-off extraction of the routed tile; the clock tree and everything after it time the tiles by these.
# Views from the router's own extraction came within 5.5 ps of the extracted netlist, from the sign-off
# extraction within 0.05 ps (doc/timing_checks.rst, Model check)
TOP_TILE_VIEWS := $(TOP)/tile_views
TILE_SIGNOFF_RC := build/signoff/tile_parasitics
TOP_ROUTED_LIBS_SS = $(SRAM_LIBS) $(TOP_TILE_VIEWS)/catshark_tile_slow.lib
TOP_ROUTED_LIBS_FF = $(SRAM_LIBS) $(TOP_TILE_VIEWS)/catshark_tile_fast.lib
top-tile-views: $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/catshark_tile_$(corner).lib)

$(TILE_SIGNOFF_RC)/parasitics/SS.spef: $(TILE)/final.def
	signoff run signoff/catshark_tile.toml --only parasitics -j 4 --out $(TILE_SIGNOFF_RC)
	test -s $(TILE_SIGNOFF_RC)/parasitics/TT.spef && test -s $(TILE_SIGNOFF_RC)/parasitics/FF.spef && test -s $@

$(TOP_TILE_VIEWS)/catshark_tile_%.lib: $(TILE)/final.def $(TILE_SIGNOFF_RC)/parasitics/SS.spef flow/tile_views.tcl
	mkdir -p $(TOP_TILE_VIEWS)
	ln -sf $(abspath $(TILE)/final.odb) $(TOP_TILE_VIEWS)/final.odb
	CORNERS=$* STAGE=final RESULTS=$(TOP_TILE_VIEWS) SDC=constraints/catshark_tile_func.sdc \
	VIEW_SPEF=$(TILE_SIGNOFF_RC)/parasitics/CORNER.spef \
	$(PNR) flow/tile_views.tcl > $(TOP_TILE_VIEWS)/views_$*.log 2>&1

TOP_STAGE_ENV = RESULTS=$(TOP) SDC=$(TOP_SDC) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(TOP_ROUTED_LIBS_SS)" MACRO_LIBS_FF="$(TOP_ROUTED_LIBS_FF)"

# clock tree, hold and setup repair
top-cts: $(TOP)/cts.def

$(TOP)/cts.def: $(TOP)/placed.def $(TOP_TILE_VIEWS)/catshark_tile_slow.lib $(TOP_TILE_VIEWS)/catshark_tile_fast.lib \
  flow/top_cts.tcl flow/top_clock.tcl
	$(TOP_STAGE_ENV) $(PNR) flow/top_cts.tcl > $(TOP)/cts.log 2>&1

# global and detailed routing, fill
top-route: $(TOP)/final.def

$(TOP)/route.def: $(TOP)/cts.def flow/top_route.tcl flow/top_clock.tcl
	$(TOP_STAGE_ENV) $(PNR) flow/top_route.tcl > $(TOP)/route.log 2>&1

# the sign-off extraction of the routed top, for the ECO
TOP_SIGNOFF_RC := build/signoff/top_route_parasitics
$(TOP_SIGNOFF_RC)/parasitics/SS.spef: $(TOP)/route.def \
  $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/catshark_tile_$(corner).lib)
	signoff run $(TOP_CONFIG) -D stage=route --only parasitics -j 8 --out $(TOP_SIGNOFF_RC)
	test -s $(TOP_SIGNOFF_RC)/parasitics/FF.spef && test -s $@

# ECO: hold repaired on the sign-off extraction, new cells placed, their nets routed again. TOP_ECO_FIRST names
# the round's database, final unless a second round follows (flow/rev2.mk)
ECO_HOLD_MARGIN ?= 3.0
TOP_ECO_FIRST := final
$(TOP)/$(TOP_ECO_FIRST).def: $(TOP)/route.def $(TOP_SIGNOFF_RC)/parasitics/SS.spef flow/top_eco.tcl flow/top_spares.tcl
	$(TOP_STAGE_ENV) ECO_SPEF=$(TOP_SIGNOFF_RC)/parasitics/CORNER.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_FINISH=$(TOP_ECO_FIRST) $(PNR) flow/top_eco.tcl > $(TOP)/$(TOP_ECO_FIRST:final=eco).log 2>&1

# GDS: the routed DEF merged with the cells' and the tile's layouts, and the SRAMs' where the platform has them
top-gds: $(TOP)/final.gds

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(TOP)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' $< > $@

# the platform ships no layout for its fakerams, whose cells then stay empty
TOP_GDS_INPUTS = $(CELL_GDS) $(wildcard $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)) $(TILE)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(TILE)/final.gds flow/top_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=catshark -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	  -r flow/top_gds.py > $(TOP)/gds.log 2>&1

# the sign-off extraction of the final top, after the ECO, for its timing views; the run waits for every
# layout file and tile view that the sign-off configuration names
TOP_VIEW_RC := build/signoff/top_final_parasitics
$(TOP_VIEW_RC)/parasitics/SS.spef: $(TOP)/final.def $(TOP)/final.gds $(TOP)/synth.v $(TILE)/final.gds \
  $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/catshark_tile_$(corner).lib)
	signoff run $(TOP_CONFIG) --only parasitics -j 4 --out $(TOP_VIEW_RC)
	test -s $(TOP_VIEW_RC)/parasitics/TT.spef && test -s $(TOP_VIEW_RC)/parasitics/FF.spef && test -s $@

# timing views of the routed top from its sign-off extraction, one session a corner
top-views: $(TOP)/catshark_slow.lib $(TOP)/catshark_typical.lib $(TOP)/catshark_fast.lib

$(TOP)/catshark_%.lib: $(TOP)/final.def $(TOP_VIEW_RC)/parasitics/SS.spef flow/top_views.tcl flow/top_clock.tcl \
  $(TOP_SDC)
	CORNERS=$* $(TOP_STAGE_ENV) MACRO_LIBS_TT="$(SRAM_LIBS) $(TOP_TILE_VIEWS)/catshark_tile_typical.lib" \
	VIEW_SPEF=$(TOP_VIEW_RC)/parasitics/CORNER.spef $(PNR) flow/top_views.tcl > $(TOP)/views_$*.log 2>&1

# picture of the routed top for the run records
$(TOP)/route.png: $(TOP)/final.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2400 MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	openroad -no_splash -exit flow/top_picture.tcl > $(TOP)/route_picture.log 2>&1

$(TOP)/route_small.png: $(TOP)/route.png
	convert $< -resize 1000x -colors 64 PNG8:$@
