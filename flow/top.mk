PYTHON ?= python3
TOP_SDC := constraints/catshark_func.sdc
TOP_MACRO_LEFS = $(SRAM_LEFS) $(TILE)/catshark_tile.lef
TOP_MACRO_LIBS_SS = $(SRAM_LIBS) $(TILE)/catshark_tile_slow.lib
TOP_MACRO_LIBS_FF = $(SRAM_LIBS) $(TILE)/catshark_tile_fast.lib

.PHONY: top-pins top-picture

# floorplan: outline, macros, pins, taps, grid and scan flops
top-floorplan: $(TOP)/floorplan.def

$(TOP)/floorplan.def: $(TOP)/synth.v $(TILE)/catshark_tile.lef flow/top_floorplan.tcl flow/top_macros.tcl \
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
