include tools/tools.mk

# the flow scripts of the machine's OpenROAD flow, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS := LVT SLVT

corner_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# plain flip-flops only, so that each takes its scan twin in layout; no latches, and the weakest sizes
# are left out to keep pins apart
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

TILE_RTL := rtl/catshark_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/catshark_tile.sv
TOP_RTL := $(filter-out rtl/catshark_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_PKG := rtl/catshark_pkg.sv
TOP_CONFIG := signoff/catshark.toml

# revision 2's patched copies (flow/rev2.mk); its layout runs the top's rules with TOP_RTL set to these
ECO_SRC := build/catshark_eco/src
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/catshark_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

TILE := build/catshark_tile
TOP := build/catshark

.PHONY: all synth floorplan place cts route views tile-synth tile-floorplan tile-place tile-cts tile-route \
  tile-gds tile-views tile-k4-synth top-synth top-floorplan top-place tile-early top-early clean

all: tile-place top-place
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
cts: tile-cts
route: tile-route
views: tile-views

# tile
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.def
tile-place: $(TILE)/placed.def

$(TILE)/synth.v: $(TILE_RTL) constraints/catshark_tile_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(TILE)
	SYNTH_OUT=$(TILE) SYNTH_TOP=catshark_tile SYNTH_FILES="$(TILE_RTL)" \
	SYNTH_SDC=constraints/catshark_tile_func.sdc SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS))" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(SYNTH_SCRIPT) > $(TILE)/synth.log 2>&1

# the tile at four slices, from a copy of the package, for the sizing figure
TILE_K4 := build/catshark_tile_k4
tile-k4-synth: $(TILE_K4)/synth.v

$(TILE_K4)/synth.v: rtl/catshark_pkg.sv $(TILE_RTL) constraints/catshark_tile_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(TILE_K4)
	sed 's/localparam int SLICES = [0-9]*;/localparam int SLICES = 4;/' rtl/catshark_pkg.sv > $(TILE_K4)/catshark_pkg.sv
	SYNTH_OUT=$(TILE_K4) SYNTH_TOP=catshark_tile SYNTH_FILES="$(TILE_K4)/catshark_pkg.sv $(filter-out rtl/catshark_pkg.sv,$(TILE_RTL))" \
	SYNTH_SDC=constraints/catshark_tile_func.sdc SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS))" \
	SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(SYNTH_SCRIPT) > $(TILE_K4)/synth.log 2>&1

$(TILE)/floorplan.def: $(TILE)/synth.v flow/tile_floorplan.tcl flow/tile_grid.tcl flow/platform.tcl flow/scan.tcl
	RESULTS=$(TILE) NETLIST=$(TILE)/synth.v SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_floorplan.tcl > $(TILE)/floorplan.log 2>&1

$(TILE)/placed.def: $(TILE)/floorplan.def flow/tile_place.tcl
	RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_place.tcl > $(TILE)/place.log 2>&1

tile-cts: $(TILE)/cts.def

$(TILE)/cts.def: $(TILE)/placed.def flow/tile_cts.tcl
	RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_cts.tcl > $(TILE)/cts.log 2>&1

tile-route: $(TILE)/final.def

$(TILE)/final.def: $(TILE)/cts.def flow/tile_route.tcl
	RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_route.tcl > $(TILE)/route.log 2>&1

# GDS: the routed DEF merged with the cells' layouts in KLayout, from a run-time copy of the platform's
# technology file whose LEF paths are absolute
tile-gds: $(TILE)/final.gds

$(TILE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(TILE)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CELL_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=catshark_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/gds.log 2>&1

# timing views and abstract of the tile with its clock tree, for the top until the tile is routed
TILE_VIEW_STAGE ?= cts
tile-views: $(TILE)/catshark_tile_slow.lib $(TILE)/catshark_tile_typical.lib $(TILE)/catshark_tile_fast.lib

$(TILE)/catshark_tile.lef: $(TILE)/catshark_tile_slow.lib

$(TILE)/catshark_tile_slow.lib: $(TILE)/$(TILE_VIEW_STAGE).def flow/tile_views.tcl
	CORNERS=slow STAGE=$(TILE_VIEW_STAGE) RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_views.tcl > $(TILE)/views_slow.log 2>&1

$(TILE)/catshark_tile_typical.lib: $(TILE)/$(TILE_VIEW_STAGE).def flow/tile_views.tcl
	CORNERS=typical STAGE=$(TILE_VIEW_STAGE) RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_views.tcl > $(TILE)/views_typical.log 2>&1

$(TILE)/catshark_tile_fast.lib: $(TILE)/$(TILE_VIEW_STAGE).def flow/tile_views.tcl
	CORNERS=fast STAGE=$(TILE_VIEW_STAGE) RESULTS=$(TILE) SDC=constraints/catshark_tile_func.sdc \
	$(PNR) flow/tile_views.tcl > $(TILE)/views_fast.log 2>&1

tile-early: $(TILE)/placed.def
	signoff run signoff/catshark_tile.toml --early $(TILE)/placed.def

# top
top-synth: $(TOP)/synth.v

# the tiles are black boxes timed by their own views
$(TOP)/synth.v: $(TOP_PKG) $(TOP_RTL) constraints/catshark_func.sdc $(SYNTH_SCRIPT) $(TILE)/catshark_tile_slow.lib
	mkdir -p $(TOP)
	SYNTH_OUT=$(TOP) SYNTH_TOP=catshark SYNTH_FILES="$(TOP_PKG) $(TOP_RTL)" SYNTH_BLACKBOX=catshark_tile \
	SYNTH_SDC=constraints/catshark_func.sdc \
	SYNTH_LIBS="$(call corner_libs,SS,$(SYNTH_VTS)) $(SRAM_LIBS) $(TILE)/catshark_tile_slow.lib" \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(TILE)/catshark_tile.lef" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(TOP)/synth.log 2>&1

top-early: $(TOP)/placed.def $(TOP)/tile_views/catshark_tile_typical.lib
	signoff run $(TOP_CONFIG) --early $(TOP)/placed.def

# every check of a landing, as CI runs it
test:
	scripts/ci_checks.sh

.PHONY: test tools-check

# every level from a clean checkout to GDS, then the sign-off command, the hand-off set and the project's own
# checks: release 1.0 first, then revision 2's top on 1.0's tile, then the derivative; each sign-off run takes
# SIGNOFF_JOBS cores, so that other runs can share the machine
SIGNOFF_JOBS ?= 8
signoff: tile-route tile-gds tile-views top-route top-gds
	signoff run signoff/catshark_tile.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/catshark.toml -j $(SIGNOFF_JOBS)
	$(MAKE) handoff
	$(MAKE) -k own-checks
	$(MAKE) signoff-rev2
	$(MAKE) signoff-k4

# proofs of the RTL that the bench can't give, with SymbiYosys: the reorder buffer's pending-slot mutant is
# equivalent, and collect grants a waiting tile after at most 15 grants to others; each script also runs its
# bad input, which must fail
formal:
	python3 tb/formal/rob_pending.py --out build/formal/rob_pending
	python3 tb/formal/rr_bound.py --out build/formal/rr_bound

.PHONY: formal

own-checks:
	$(MAKE) -f scripts/checks.mk check-floorplan-tile check-floorplan-top check-vt-tile check-vt-top check-chain-pins \
	  check-abutment check-seam-deck
	$(MAKE) scan-shift-tile scan-shift-top xcheck-tile xcheck-top
	$(MAKE) flat-timing clock-check-tile clock-check-top model-check-tile model-check-top

.PHONY: signoff own-checks

clean:
	rm -rf $(TILE) $(TILE_K4) $(TOP)
include flow/top.mk
include scripts/timing.mk
include tools/equiv.mk
include flow/handoff.mk
include flow/rev2.mk
include flow/k4.mk
