# simulator
SIM := poppy sim
SIM_FLAGS := --threads 2 --build-threads 2 --timescale 1ns/1ps
SIM_VERSION := poppy --version

SIM_OUT := build/scan
SIM_TILE_NAME ?= catshark_tile
SIM_TOP_NAME ?= catshark
SIM_TILE_LEF ?= $(TILE)/catshark_tile.lef
SIM_TILE_DEF ?= build/catshark_tile/final.def
SIM_TOP_DEF ?= build/catshark/placed.def
SIM_TOP_SYNTH ?= build/catshark/synth.v
SIM_TILE_LOG ?= build/catshark_tile/place.log
SIM_TOP_LOG ?= build/catshark/place.log
SIM_MACROS = macros/fakeram_256x128.sv macros/fakeram_256x64.sv macros/fakeram7_256x32.sv
SIM_ICG := tb/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: scan-shift-tile scan-shift-top xcheck-top xcheck-tile sim-bad-inputs pair-bench pair-bench-bad

# netlists and cell models
SIM_TILE_NETLIST := $(SIM_OUT)/$(SIM_TILE_NAME)_final.v
SIM_TOP_NETLIST := $(SIM_OUT)/$(SIM_TOP_NAME)_placed.v

$(SIM_TILE_NETLIST): $(SIM_TILE_DEF) scripts/write_netlist.tcl
	mkdir -p $(SIM_OUT)
	DEF=$< NETLIST=$@ openroad -no_splash -exit scripts/write_netlist.tcl > $(SIM_OUT)/netlist_tile.log 2>&1

$(SIM_TOP_NETLIST): $(SIM_TOP_DEF) scripts/write_netlist.tcl
	mkdir -p $(SIM_OUT)
	MACRO_LEFS="$(SRAM_LEFS) $(SIM_TILE_LEF)" DEF=$< NETLIST=$@ \
	openroad -no_splash -exit scripts/write_netlist.tcl > $(SIM_OUT)/netlist_top.log 2>&1

SIM_NETLISTS := $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_TOP_SYNTH)

$(SIM_OUT)/cells.v: $(SIM_NETLISTS) scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --liberty $(call corner_libs,SS,LVT SLVT) --output $@ $(SIM_NETLISTS)

# $(1) folder, $(2) top, $(3) trace options, $(4) simulation files
scan_shift = mkdir -p $(1); rm -f $(1)/scan_shift_tb.sv $(1)/sim.log; \
  $(PYTHON) scripts/scan_shift.py --top $(2) $(3) --bench $(1)/scan_shift_tb.sv --report $(1)/trace.txt \
    > $(1)/trace.log 2>&1; trace=$$?; cat $(1)/trace.log; sim=1; \
  if [ -f $(1)/scan_shift_tb.sv ]; then \
    $(SIM) $(SIM_FLAGS) --top scan_shift_tb $(4) $(1)/scan_shift_tb.sv > $(1)/sim.log 2>&1; sim=$$?; \
    grep -E '^(PASS|FAIL|SCAN SHIFT)' $(1)/sim.log; fi; \
  [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -q '^SCAN SHIFT PASS$$' $(1)/sim.log

xcheck_module = $(if $(filter tile,$(1)),$(SIM_TILE_NAME),$(SIM_TOP_NAME))

# $(1) folder, $(2) level, $(3) simulation files
xcheck = mkdir -p $(1); rm -f $(1)/sim.log; \
  $(PYTHON) scripts/xcheck.py $(2) $(1)/xcheck_tb.sv --module $(call xcheck_module,$(2)) && \
  { $(SIM) $(SIM_FLAGS) --top xcheck_tb $(3) $(1)/xcheck_tb.sv > $(1)/sim.log 2>&1; sim=$$?; \
    grep -E '^(PASS|FAIL|checked|XCHECK)' $(1)/sim.log; \
    [ $$sim -eq 0 ] && grep -q '^XCHECK PASS$$' $(1)/sim.log; }

SCAN_TILE_TRACE = --netlist $(SIM_TILE_NETLIST) --clock core_clk:0-1 --layout-log $(SIM_TILE_LOG)
SCAN_TOP_TRACE = --block $(SIM_TILE_NAME) --netlist $(SIM_TILE_NETLIST) --clock core_clk:0-7 \
  --clock reg_clk:8 --reset "core_rst_n='1" --reset "reg_rst_n='1" --layout-log $(SIM_TOP_LOG) \
  --block-layout-log $(SIM_TILE_LOG)
SIM_TILE_RTL = $(TILE_RTL) $(SIM_ICG)
SIM_TOP_RTL = rtl/catshark_pkg.sv $(TOP_RTL) $(SIM_MACROS) $(SIM_ICG)

# scan shift through every chain
scan-shift-tile: $(SIM_TILE_NETLIST) $(SIM_OUT)/cells.v
	@$(call scan_shift,$(SIM_OUT)/shift_tile,$(SIM_TILE_NAME),$(SCAN_TILE_TRACE),$(SIM_OUT)/cells.v $(SIM_TILE_NETLIST))

# the tiles are their routed netlist, so the top's chains are traced through them
scan-shift-top: $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_OUT)/cells.v
	@$(call scan_shift,$(SIM_OUT)/shift_top,$(SIM_TOP_NAME),$(SCAN_TOP_TRACE) --netlist $(SIM_TOP_NETLIST),\
	  $(SIM_OUT)/cells.v $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_MACROS))

# four-state reset check, on the RTL and on the netlists
xcheck-top: $(SIM_TILE_NETLIST) $(SIM_OUT)/cells.v
	@echo "top RTL"
	@$(call xcheck,$(SIM_OUT)/xcheck_top_rtl,top,$(SIM_TOP_RTL))
	@echo "top synthesized netlist, tiles as their routed netlist"
	@$(call xcheck,$(SIM_OUT)/xcheck_top_synth,top,$(SIM_OUT)/cells.v $(SIM_TILE_NETLIST) $(SIM_TOP_SYNTH) $(SIM_MACROS))

xcheck-tile: $(SIM_TILE_NETLIST) $(SIM_OUT)/cells.v
	@echo "tile RTL"
	@$(call xcheck,$(SIM_OUT)/xcheck_tile_rtl,tile,$(SIM_TILE_RTL))
	@echo "tile routed netlist"
	@$(call xcheck,$(SIM_OUT)/xcheck_tile_final,tile,$(SIM_OUT)/cells.v $(SIM_TILE_NETLIST))

# bad inputs
# each must make its check fail; a case that passes is listed as missed
SIM_BAD := $(SIM_OUT)/bad
XCHECK_CASES := tests/cases/xcheck

# the folder that the RTL lists read from, which the RTL cases copy and patch
SIM_RTL_DIR ?= rtl

sim-bad-inputs: $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_OUT)/cells.v
	@mkdir -p $(SIM_BAD)
	@$(PYTHON) scripts/cut_scan_link.py --top $(SIM_TILE_NAME) --chain 'scan_in[0]' --kind cut \
	  $(SIM_TILE_NETLIST) $(SIM_BAD)/tile_cut.v
	@$(PYTHON) scripts/cut_scan_link.py --top $(SIM_TOP_NAME) --chain 'scan_in[5]' --kind cut \
	  $(SIM_TOP_NETLIST) $(SIM_BAD)/top_cut.v
	@$(PYTHON) scripts/cut_scan_link.py --top $(SIM_TOP_NAME) --chain 'scan_in[8]' --kind bypass \
	  $(SIM_TOP_NETLIST) $(SIM_BAD)/top_bypass.v
	@for patch in $(XCHECK_CASES)/*.patch; do \
	  scripts/patch_rtl.sh $$patch $(SIM_BAD)/$$(basename $$patch .patch) $(SIM_RTL_DIR); done
	@missed=0; \
	judge() { if [ $$1 -eq 0 ]; then echo "MISSED $$2: the check passed"; missed=$$((missed + 1)); \
	  elif line=$$(grep -m1 -F "$$3" $$4); then echo "caught $$2: $$line"; \
	  else echo "MISSED $$2: failed, but not on $$3"; missed=$$((missed + 1)); fi; }; \
	($(call scan_shift,$(SIM_BAD)/shift_tile_cut,$(SIM_TILE_NAME),--netlist $(SIM_BAD)/tile_cut.v --clock core_clk:0-1 \
	  --layout-log $(SIM_TILE_LOG),$(SIM_OUT)/cells.v $(SIM_BAD)/tile_cut.v)) > /dev/null; \
	judge $$? tile_cut "FAIL scan_in[0] " $(SIM_BAD)/shift_tile_cut/sim.log; \
	for case in top_cut:5 top_bypass:8; do \
	  name=$${case%:*}; chain=$${case#*:}; \
	  ($(call scan_shift,$(SIM_BAD)/shift_$$name,$(SIM_TOP_NAME),$(SCAN_TOP_TRACE) --netlist $(SIM_BAD)/$$name.v,\
	    $(SIM_OUT)/cells.v $(SIM_TILE_NETLIST) $(SIM_BAD)/$$name.v $(SIM_MACROS))) > /dev/null; \
	  judge $$? $$name "FAIL scan_in[$$chain] " $(SIM_BAD)/shift_$$name/sim.log; \
	done; \
	bad=$(SIM_BAD)/tile_res_valid_no_reset; \
	($(call xcheck,$$bad/xcheck,tile,$(patsubst $(SIM_RTL_DIR)/%,$$bad/rtl/%,$(SIM_TILE_RTL)))) > /dev/null; \
	judge $$? tile_res_valid_no_reset "FAIL res_valid:" $$bad/xcheck/sim.log; \
	bad=$(SIM_BAD)/top_llr_valid_no_reset; \
	($(call xcheck,$$bad/xcheck,top,$(patsubst $(SIM_RTL_DIR)/%,$$bad/rtl/%,$(SIM_TOP_RTL)))) > /dev/null; \
	judge $$? top_llr_valid_no_reset "FAIL llr_valid:" $$bad/xcheck/sim.log; \
	echo "sim-bad-inputs: $$missed missed"; [ $$missed -eq 0 ]

# two abutted instances on the register chain, RTL
PAIR_OUT ?= build/pair
PAIR_TB ?= tb
PAIR_BENCH := $(addprefix $(PAIR_TB)/,catshark_bench_pkg.sv chain_monitor.sv chain_neighbour.sv reset_monitor.sv \
  catshark_pair_tb.sv)
PAIR_FAULTS := return_crossed hop_swap
PAIR_CASES := tests/cases/pair

# $(1) folder, $(2) plusargs, $(3) RTL files; leaves the verdict line in $(1)/verdict
pair_run = mkdir -p $(1); rm -f $(1)/sim.log $(1)/verdict; \
  $(SIM) $(SIM_FLAGS) --top catshark_pair_tb $(3) $(PAIR_BENCH) $(2) > $(1)/sim.log 2>&1; \
  echo $$? > $(1)/status; \
  grep -E '^(PAIR (PASS|FAIL)$$)' $(1)/sim.log > $(1)/verdict

pair-bench:
	@$(call pair_run,$(PAIR_OUT)/run,+seed=1,$(SIM_TOP_RTL)); \
	grep -E '^(pair|LATENCY|SEAM|GATE|BENCH FAIL|PAIR)' $(PAIR_OUT)/run/sim.log; \
	[ "$$(cat $(PAIR_OUT)/run/status)" = 0 ] && [ "$$(cat $(PAIR_OUT)/run/verdict)" = "PAIR PASS" ]

# each bench fault and each copy of the RTL in $(PAIR_CASES) must end in PAIR FAIL, the copies on the
# port gate check of the west instance and, in a run of its own, of the east one; one that passes, or a run
# with no verdict, is listed as missed
pair-bench-bad:
	@missed=0; \
	for fault in $(PAIR_FAULTS); do \
	  ($(call pair_run,$(PAIR_OUT)/$$fault,+seed=1 +fault=$$fault,$(SIM_TOP_RTL))); \
	  if [ "$$(cat $(PAIR_OUT)/$$fault/verdict)" = "PAIR FAIL" ]; then \
	    echo "caught $$fault: $$(grep -m1 '^BENCH FAIL' $(PAIR_OUT)/$$fault/sim.log)"; \
	  else echo "MISSED $$fault: verdict '$$(cat $(PAIR_OUT)/$$fault/verdict)'"; missed=$$((missed + 1)); fi; \
	done; \
	for patch in $(PAIR_CASES)/*.patch; do \
	  name=$$(basename $$patch .patch); copy=$(PAIR_OUT)/$$name; \
	  scripts/patch_rtl.sh $$patch $$copy $(SIM_RTL_DIR); \
	  for side in west east; do \
	    bad=$$copy/$$side; \
	    ($(call pair_run,$$bad,+seed=1 +sweep=$$side,\
	      $(patsubst $(SIM_RTL_DIR)/%,$$copy/rtl/%,$(SIM_TOP_RTL)))); \
	    if [ "$$(cat $$bad/verdict)" != "PAIR FAIL" ]; then \
	      echo "MISSED $$name, $$side sweep: verdict '$$(cat $$bad/verdict)'"; missed=$$((missed + 1)); \
	    elif line=$$(grep -m1 "^BENCH FAIL .*port gate: read [0-9a-f]*, $$side reg_rst_n .* edges after the pin" \
	                 $$bad/sim.log); then \
	      echo "caught $$name, $$side sweep: $$line"; \
	    else echo "MISSED $$name, $$side sweep: failed, but not on its port gate check"; missed=$$((missed + 1)); fi; \
	  done; \
	done; \
	echo "pair-bench-bad: $$missed missed"; [ $$missed -eq 0 ]

# gated clocks of every tile against the specification's bound, RTL
GATING_OUT ?= build/gating
GATING_BENCH := tb/catshark_bench_pkg.sv tb/chain_monitor.sv tb/chain_neighbour.sv tb/handshake_monitor.sv \
  tb/reset_monitor.sv tb/catshark_tb.sv tb/gating/catshark_gating_tb.sv
GATING_TESTS := workload mixed

# $(1) folder, $(2) RTL files, $(3) test
gating_run = mkdir -p $(1); rm -f $(1)/$(3).log; \
  $(SIM) $(SIM_FLAGS) --top catshark_gating_tb $(2) $(SIM_MACROS) $(SIM_ICG) $(GATING_BENCH) +test=$(3) +seed=1 \
    > $(1)/$(3).log 2>&1; status=$$?; grep -E '^(GATING|BENCH) (PASS|FAIL)' $(1)/$(3).log; \
  [ $$status -eq 0 ] && grep -q '^GATING PASS$$' $(1)/$(3).log

.PHONY: gating-bench gating-bench-bad

gating-bench:
	@for test in $(GATING_TESTS); do $(call gating_run,$(GATING_OUT),rtl/catshark_pkg.sv $(TOP_RTL),$$test) || exit 1; done

# each gate's enable held at 1 in a copy of the tile must end in GATING FAIL
gating-bench-bad:
	@missed=0; \
	for gate in slice minimum; do \
	  bad=$(GATING_OUT)/bad_$$gate; mkdir -p $$bad/rtl; cp rtl/*.sv $$bad/rtl/; \
	  case $$gate in \
	    slice) sed -i 's/(slice_busy | rst)/(1'"'"'b1)/' $$bad/rtl/catshark_tile.sv ;; \
	    minimum) sed -i 's/(stage_valid\[STAGES\] | rst)/(1'"'"'b1)/' $$bad/rtl/catshark_tile.sv ;; \
	  esac; \
	  if grep -q "1'b1)" $$bad/rtl/catshark_tile.sv && ! ($(call gating_run,$$bad,$(patsubst rtl/%,$$bad/rtl/%,rtl/catshark_pkg.sv $(TOP_RTL)),workload)) > /dev/null; then \
	    echo "caught $$gate enable at 1: $$(grep -m1 'FAIL' $$bad/workload.log)"; \
	  else echo "MISSED $$gate enable at 1"; missed=$$((missed + 1)); fi; \
	done; \
	echo "gating-bench-bad: $$missed missed"; [ $$missed -eq 0 ]

# revision 2's bench, the clear run with saturation, on the patched RTL and on release 1.0's
ECO_BENCH_OUT ?= build/eco_bench
ECO_BENCH = $(addprefix $(ECO_SRC)/tb/,catshark_bench_pkg.sv chain_monitor.sv chain_neighbour.sv \
  handshake_monitor.sv reset_monitor.sv catshark_tb.sv)

# $(1) folder, $(2) RTL files; leaves the simulator's exit status in $(1)/status
eco_run = mkdir -p $(1); rm -f $(1)/sim.log $(1)/status; \
  $(SIM) $(SIM_FLAGS) --top catshark_tb $(2) $(SIM_MACROS) $(SIM_ICG) $(ECO_BENCH) +test=clear +seed=1 +saturate=1 \
    +case_dir=$(ECO_SRC)/tests/cases > $(1)/sim.log 2>&1; echo $$? > $(1)/status

.PHONY: eco-bench eco-bench-old

eco-bench: eco-sources
	@$(call eco_run,$(ECO_BENCH_OUT)/rtl,$(ECO_SRC)/rtl/catshark_pkg.sv $(ECO_RTL)); \
	grep -E '^(clear|run|chain:|BENCH)' $(ECO_BENCH_OUT)/rtl/sim.log; \
	[ "$$(cat $(ECO_BENCH_OUT)/rtl/status)" = 0 ] && grep -q '^BENCH PASS$$' $(ECO_BENCH_OUT)/rtl/sim.log \
	  && ! grep -q '^BENCH FAIL' $(ECO_BENCH_OUT)/rtl/sim.log

# release 1.0 must fail the same run; a build failure, a crash or a run cut short before its verdict is no failure
eco-bench-old: eco-sources
	@$(call eco_run,$(ECO_BENCH_OUT)/rtl_1.0,rtl/catshark_pkg.sv $(TOP_RTL)); \
	log=$(ECO_BENCH_OUT)/rtl_1.0/sim.log; status=$$(cat $(ECO_BENCH_OUT)/rtl_1.0/status); \
	grep '^BENCH FAIL' $$log; \
	if [ "$$status" != 0 ]; then echo "eco-bench-old: the simulator exited with $$status"; exit 1; \
	elif grep -q '^BENCH PASS$$' $$log; then echo "eco-bench-old: release 1.0 passed"; exit 1; \
	elif ! grep -qE '^BENCH FAIL ([0-9]+ errors|stopped after [0-9]+ errors)$$' $$log; then \
	  echo "eco-bench-old: the run ended without its verdict"; exit 1; \
	else echo "eco-bench-old: release 1.0 fails, as it must"; fi
