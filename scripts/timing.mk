PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
TIMING_STA ?= sta -no_splash -threads 4 -exit
TIMING_OPENROAD ?= openroad -no_splash -threads 4 -exit
TIMING := build/timing
TIMING_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TIMING_VTS := LVT SLVT
TIMING_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32

# limits, in ps
MODEL_LIMIT := 10
BLOCK_INSERTION_LIMIT := 640
TILE_INSERTION_LIMIT := 380
SKEW_LIMIT := 120

# level names, and each level's constraints; MODE stands for func or shift
TIMING_TILE_NAME ?= catshark_tile
TIMING_TOP_NAME ?= catshark
TIMING_TILE_SDC ?= constraints/catshark_tile_MODE.sdc
TIMING_TOP_SDC ?= constraints/catshark_MODE.sdc

# sign-off's own netlists and extraction of each level; CORNER stands for SS, TT or FF
TILE_NETLIST ?= build/signoff/catshark_tile/layout/final.v
TILE_SPEF ?= build/signoff/catshark_tile/parasitics/CORNER.spef
TOP_NETLIST ?= build/signoff/catshark/layout/final.v
TOP_SPEF ?= build/signoff/catshark/parasitics/CORNER.spef
TOP_TILES := $(foreach index,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_tile_$(index))

# Liberty views under test; VIEW stands for slow, typical or fast
TILE_VIEWS ?= build/catshark/tile_views/catshark_tile_VIEW.lib
TOP_VIEWS ?= build/catshark/catshark_VIEW.lib
TILE_VIEW_ODB ?= build/catshark_tile/final.odb
TILE_VIEW_SPEF ?= build/signoff/tile_parasitics/parasitics/CORNER.spef

# operating point of the model check: a transition at every port and a load at every output, both on
# grid points of the views' tables
MODEL_SLEW := 20
MODEL_LOAD := 2.88

# inputs that the views' constraints bound with set_max_delay (scan enable at shift mode's budget), whose
# bound the check takes off, and the kinds of figure each level must have. The block's reset pins
# are timed by the synchronizers' recovery and removal checks.
MODEL_BOUND_INPUTS := scan_en
TILE_MODEL_KINDS := setup hold output_max output_min latency_max latency_min
TOP_MODEL_KINDS := $(TILE_MODEL_KINDS) recovery removal

FLAT_MODES := func shift
FLAT_CORNERS := SS FF
CLOCK_CORNERS := SS TT FF
MODEL_CORNERS := SS TT FF

view_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
at_corner = $(subst CORNER,$(2),$(1))
at_view = $(subst VIEW,$(call view_of,$(2)),$(1))
at_mode = $(subst MODE,$(2),$(1))

# the clock gates' arcs carry a 'when' that the timer reads as a gate held shut, so the sequential
# cells are read from run-time copies without it
timing_libs = $(foreach vt,$(TIMING_VTS),$(TIMING_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TIMING)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
timing_seq_libs := $(foreach corner,SS TT FF,$(foreach vt,$(TIMING_VTS),$(TIMING)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
top_libs = $(call timing_libs,$(1)) $(foreach sram,$(TIMING_SRAMS),$(TIMING_LIB_DIR)/$(sram).lib)

$(TIMING)/liberty/%.lib: $(TIMING_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@

# design sets: $(1) corner
tile_design = TIMING_LIBS="$(call timing_libs,$(1))" TIMING_NETLISTS="$(TILE_NETLIST)" TIMING_TOP=$(TIMING_TILE_NAME) \
  TIMING_SPEFS="$(call at_corner,$(TILE_SPEF),$(1))" TIMING_CORNER=$(1)
top_design = TIMING_LIBS="$(call top_libs,$(1))" TIMING_NETLISTS="$(TOP_NETLIST) $(TILE_NETLIST)" TIMING_TOP=$(TIMING_TOP_NAME) \
  TIMING_SPEFS="$(call at_corner,$(TOP_SPEF),$(1)) $(foreach tile,$(TOP_TILES),$(tile)=$(call at_corner,$(TILE_SPEF),$(1)))" \
  TIMING_BLOCKS="$(TOP_TILES)" TIMING_CORNER=$(1)

# $(1) command, $(2) log; a run that stops shows the end of its log
timing_run = mkdir -p $(dir $(2)); if ! $(1) > $(2) 2>&1; then tail -n 15 $(2); echo "FAIL: the run stopped, see $(2)"; exit 1; fi

.PHONY: flat-timing flat-timing-tile clock-check-tile clock-check-top model-check-tile model-check-top \
  model-check-method timing-bad-inputs timing-top-estimate

# flat timing, each mode and corner
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-top-$(mode)-$(corner)))
flat-timing-tile: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-tile-$(mode)-$(corner)))

flat-top-%: $(timing_seq_libs)
	@$(call timing_run,$(call top_design,$(lastword $(subst -, ,$*))) TIMING_MODE=$(firstword $(subst -, ,$*)) \
	  TIMING_SDC=$(call at_mode,$(TIMING_TOP_SDC),$(firstword $(subst -, ,$*))) TIMING_OUT=$(TIMING)/flat/top_$*.tsv \
	  $(TIMING_STA) scripts/flat_timing.tcl,$(TIMING)/flat/top_$*.log)
	@$(PYTHON) scripts/timing_judge.py --name flat/top/$* $(TIMING)/flat/top_$*.tsv --require setup_wns hold_wns

flat-tile-%: $(timing_seq_libs)
	@$(call timing_run,$(call tile_design,$(lastword $(subst -, ,$*))) TIMING_MODE=$(firstword $(subst -, ,$*)) \
	  TIMING_SDC=$(call at_mode,$(TIMING_TILE_SDC),$(firstword $(subst -, ,$*))) TIMING_OUT=$(TIMING)/flat/tile_$*.tsv \
	  $(TIMING_STA) scripts/flat_timing.tcl,$(TIMING)/flat/tile_$*.log)
	@$(PYTHON) scripts/timing_judge.py --name flat/tile/$* $(TIMING)/flat/tile_$*.tsv --require setup_wns hold_wns

# insertion delay and skew, functional mode; CLOCK_LIST_SINKS=1 lists each tile's clock pin and the top's
# earliest and latest flip-flops besides
CLOCK_LIST_SINKS ?=
clock-check-tile: $(foreach corner,$(CLOCK_CORNERS),clock-tile-$(corner))
clock-check-top: $(foreach corner,$(CLOCK_CORNERS),clock-top-$(corner))

clock-tile-%: $(timing_seq_libs)
	@$(call timing_run,$(call tile_design,$*) TIMING_SDC=$(call at_mode,$(TIMING_TILE_SDC),func) \
	  TIMING_INSERTION_LIMIT=$(TILE_INSERTION_LIMIT) TIMING_SKEW_LIMIT=$(SKEW_LIMIT) \
	  TIMING_OUT=$(TIMING)/clock/tile_$*.tsv $(TIMING_STA) scripts/clock_tree_check.tcl,$(TIMING)/clock/tile_$*.log)
	@$(PYTHON) scripts/timing_judge.py --name clock/tile/$* $(TIMING)/clock/tile_$*.tsv \
	  --require insertion/core_clk skew/core_clk

clock-top-%: $(timing_seq_libs)
	@$(call timing_run,$(call top_design,$*) TIMING_SDC=$(call at_mode,$(TIMING_TOP_SDC),func) \
	  TIMING_INSERTION_LIMIT=$(BLOCK_INSERTION_LIMIT) TIMING_SKEW_LIMIT=$(SKEW_LIMIT) \
	  TIMING_BLOCK_LIMIT=$(TILE_INSERTION_LIMIT) TIMING_LIST_SINKS=$(CLOCK_LIST_SINKS) \
	  TIMING_OUT=$(TIMING)/clock/top_$*.tsv $(TIMING_STA) scripts/clock_tree_check.tcl,$(TIMING)/clock/top_$*.log)
	@$(PYTHON) scripts/timing_judge.py --name clock/top/$* $(TIMING)/clock/top_$*.tsv \
	  --require insertion/core_clk skew/core_clk insertion/reg_clk skew/reg_clk $(foreach tile,$(TOP_TILES),insertion/$(tile))

# Liberty views against the extracted netlist
model-check-tile: $(foreach corner,$(MODEL_CORNERS),model-tile-$(corner))
model-check-top: $(foreach corner,$(MODEL_CORNERS),model-top-$(corner))

model-tile-%: $(timing_seq_libs)
	@test -s $(call at_view,$(TILE_VIEWS),$*) || { echo "FAIL tile/$*: cannot read $(call at_view,$(TILE_VIEWS),$*)"; exit 1; }
	@$(call timing_run,$(call tile_design,$*) TIMING_SDC=$(call at_mode,$(TIMING_TILE_SDC),func) TIMING_VIEWS=1 \
	  TIMING_SLEW=$(MODEL_SLEW) TIMING_LOAD=$(MODEL_LOAD) TIMING_BOUND_INPUTS="$(MODEL_BOUND_INPUTS)" \
	  TIMING_OUT=$(TIMING)/model/tile_$*.tsv $(TIMING_STA) scripts/model_check.tcl,$(TIMING)/model/tile_$*.log)
	@$(PYTHON) scripts/model_compare.py --cell $(TIMING_TILE_NAME) --corner tile/$* --limit $(MODEL_LIMIT) \
	  --require $(TILE_MODEL_KINDS) --summary $(TIMING)/model/tile_$*_summary.tsv \
	  $(call at_view,$(TILE_VIEWS),$*) $(TIMING)/model/tile_$*.tsv \
	  > $(TIMING)/model/tile_$*.txt; status=$$?; grep -v '^FAIL' $(TIMING)/model/tile_$*.txt; \
	  grep -m 5 '^FAIL' $(TIMING)/model/tile_$*.txt; exit $$status

model-top-%: $(timing_seq_libs)
	@test -s $(call at_view,$(TOP_VIEWS),$*) || { echo "FAIL top/$*: cannot read $(call at_view,$(TOP_VIEWS),$*)"; exit 1; }
	@$(call timing_run,$(call top_design,$*) TIMING_SDC=$(call at_mode,$(TIMING_TOP_SDC),func) TIMING_VIEWS=1 \
	  TIMING_SLEW=$(MODEL_SLEW) TIMING_LOAD=$(MODEL_LOAD) TIMING_BOUND_INPUTS="$(MODEL_BOUND_INPUTS)" \
	  TIMING_OUT=$(TIMING)/model/top_$*.tsv $(TIMING_STA) scripts/model_check.tcl,$(TIMING)/model/top_$*.log)
	@$(PYTHON) scripts/model_compare.py --cell $(TIMING_TOP_NAME) --corner top/$* --limit $(MODEL_LIMIT) \
	  --require $(TOP_MODEL_KINDS) --summary $(TIMING)/model/top_$*_summary.tsv \
	  $(call at_view,$(TOP_VIEWS),$*) $(TIMING)/model/top_$*.tsv \
	  > $(TIMING)/model/top_$*.txt; status=$$?; grep -v '^FAIL' $(TIMING)/model/top_$*.txt; \
	  grep -m 5 '^FAIL' $(TIMING)/model/top_$*.txt; exit $$status

# the same measurement in the views' own session (database, constraints and wire estimate), which must
# give back the views' own tables
model-check-method: $(foreach corner,$(MODEL_CORNERS),model-method-$(corner))

model-method-%:
	@$(call timing_run,CORNERS=$(call view_of,$*) TIMING_ODB=$(TILE_VIEW_ODB) VIEW_SPEF=$(TILE_VIEW_SPEF) \
	  TIMING_SDC=$(call at_mode,$(TIMING_TILE_SDC),func) TIMING_SLEW=$(MODEL_SLEW) TIMING_LOAD=$(MODEL_LOAD) \
	  TIMING_BOUND_INPUTS="$(MODEL_BOUND_INPUTS)" TIMING_OUT=$(TIMING)/method/tile_$*.tsv \
	  $(PNR) scripts/model_check_views.tcl,$(TIMING)/method/tile_$*.log)
	@$(PYTHON) scripts/model_compare.py --cell $(TIMING_TILE_NAME) --corner method/$* --require $(TILE_MODEL_KINDS) \
	  --limit $(MODEL_LIMIT) $(call at_view,$(TILE_VIEWS),$*) $(TIMING)/method/tile_$*.tsv

# netlist and estimated parasitics of the top's latest layout, for runs before sign-off has extracted it
TOP_ESTIMATE_DEF ?= build/catshark/cts.def
timing-top-estimate: $(timing_seq_libs)
	@$(call timing_run,TIMING_LEFS="$(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach sram,$(TIMING_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) build/catshark_tile/catshark_tile.lef" \
	  TIMING_LIBS="$(call top_libs,SS) $(call at_view,$(TILE_VIEWS),SS)" TIMING_DEF=$(TOP_ESTIMATE_DEF) \
	  TIMING_SPEF=$(TIMING)/top_estimate/catshark.spef TIMING_NETLIST=$(TIMING)/top_estimate/catshark.v \
	  $(TIMING_OPENROAD) scripts/top_estimate.tcl,$(TIMING)/top_estimate/estimate.log)

# bad inputs
# each must fail its check on the named item; the first runs are the unedited inputs, which must pass.
# TIMING_BAD_NET is the net into the tile's worst setup endpoint at func SS, which follows the layout
TIMING_BAD := $(TIMING)/bad
TIMING_BAD_NET ?= _18878_
timing-bad-inputs: $(timing_seq_libs)
	@mkdir -p $(TIMING_BAD)
	@$(PYTHON) scripts/make_timing_bad_inputs.py --view $(call at_view,$(TILE_VIEWS),SS) \
	  --spef $(call at_corner,$(TILE_SPEF),SS) --out $(TIMING_BAD) --cell $(TIMING_TILE_NAME) \
	  --slow-net $(TIMING_BAD_NET)
	@bash -c 'missed=0; \
	  expect() { name=$$1; item=$$2; shift 2; \
	    if "$$@" > $(TIMING_BAD)/$$name.log 2>&1; then \
	      if [ "$$item" = pass ]; then echo "clean  $$name"; else echo "MISSED $$name: the check passed"; missed=$$((missed + 1)); fi; \
	    elif [ "$$item" = pass ]; then echo "FAILED $$name, see $(TIMING_BAD)/$$name.log"; missed=$$((missed + 1)); \
	    elif line=$$(grep -m1 -E "(FAIL|Error).*$$item" $(TIMING_BAD)/$$name.log); then echo "caught $$name: $$line"; \
	    else echo "MISSED $$name: failed, but not on $$item"; grep -m3 "FAIL" $(TIMING_BAD)/$$name.log; missed=$$((missed + 1)); fi; }; \
	  expect model_good pass $(PYTHON) scripts/model_compare.py --cell $(TIMING_TILE_NAME) --corner method/SS \
	    --limit $(MODEL_LIMIT) $(call at_view,$(TILE_VIEWS),SS) $(TIMING)/method/tile_SS.tsv; \
	  expect model_arc "setup op_data\[7\] core_clk rise" $(PYTHON) scripts/model_compare.py --cell $(TIMING_TILE_NAME) \
	    --corner method/SS --limit $(MODEL_LIMIT) $(TIMING_BAD)/$(TIMING_TILE_NAME)_slow_setup.lib $(TIMING)/method/tile_SS.tsv; \
	  others=$$(grep -c "^FAIL" $(TIMING_BAD)/model_arc.log); \
	  if [ "$$others" -ne 1 ]; then echo "MISSED model_arc: $$others arcs failed, not one"; missed=$$((missed + 1)); fi; \
	  expect clock_leaf skew/core_clk $(MAKE) --no-print-directory clock-tile-SS TILE_SPEF=$(TIMING_BAD)/clock_leaf.spef \
	    TIMING=$(TIMING_BAD)/run; \
	  expect flat_slow_net setup_wns $(MAKE) --no-print-directory flat-tile-func-SS TILE_SPEF=$(TIMING_BAD)/slow_net.spef \
	    TIMING=$(TIMING_BAD)/run; \
	  expect flat_missing_spef "cannot read" $(MAKE) --no-print-directory flat-tile-func-SS \
	    TILE_SPEF=$(TIMING_BAD)/absent.spef TIMING=$(TIMING_BAD)/run; \
	  expect judge_unparsed "unparsed line" $(PYTHON) scripts/timing_judge.py --name unparsed $(TIMING_BAD)/unparsed.tsv; \
	  expect judge_no_end "no end line" $(PYTHON) scripts/timing_judge.py --name no_end $(TIMING_BAD)/no_end.tsv; \
	  echo "timing-bad-inputs: $$missed missed"; [ $$missed -eq 0 ]'

# register chain across the seam of two abutted blocks: setup on the slow view, hold on the fast view
HOP_VIEWS ?= $(TOP_VIEWS)
HOP_SLOW ?= $(call at_view,$(HOP_VIEWS),SS)
HOP_FAST ?= $(call at_view,$(HOP_VIEWS),FF)
HOP_OUT ?= $(TIMING)/hop
HOP_CELL ?= $(TIMING_TOP_NAME)
HOP_FIGURES := setup/west_to_east setup/east_to_west hold/west_to_east hold/east_to_west

.PHONY: chain-hop chain-hop-bad-inputs

chain-hop:
	@$(call timing_run,HOP_SLOW=$(HOP_SLOW) HOP_FAST=$(HOP_FAST) HOP_SDC=$(call at_mode,$(TIMING_TOP_SDC),func) \
	  HOP_CELL=$(HOP_CELL) TIMING_OUT=$(HOP_OUT)/chain_hop.tsv $(TIMING_STA) scripts/chain_hop.tcl,$(HOP_OUT)/chain_hop.log)
	@$(PYTHON) scripts/timing_judge.py --name chain_hop $(HOP_OUT)/chain_hop.tsv --require $(HOP_FIGURES)

# the stand-in views must pass; a clock to output raised by more than a reg_clk period, a hold arc raised
# past the fast view's clock to output, an input without its setup arc and a missing view must fail on the
# named item
HOP_CASES := tests/cases/abutment
HOP_BAD := $(TIMING)/hop_bad
chain-hop-bad-inputs:
	@mkdir -p $(HOP_BAD)
	@$(PYTHON) scripts/make_abutment_cases.py edited-view $(HOP_CASES)/catshark_slow.lib $(HOP_BAD)/catshark_slow_late.lib \
	  --pin 'chain_out_wdata[7]' --pin 'chain_ret_out_rdata[3]' --timing-type rising_edge --shift 5000
	@$(PYTHON) scripts/make_abutment_cases.py edited-view $(HOP_CASES)/catshark_fast.lib $(HOP_BAD)/catshark_fast_hold.lib \
	  --pin 'chain_in_addr[2]' --timing-type hold_rising --shift 500
	@$(PYTHON) scripts/make_abutment_cases.py edited-view $(HOP_CASES)/catshark_slow.lib $(HOP_BAD)/catshark_slow_unchecked.lib \
	  --pin 'chain_ret_in_rdata[9]' --timing-type setup_rising --drop
	@bash -c 'missed=0; \
	  expect() { name=$$1; item=$$2; shift 2; log=$(HOP_BAD)/$$name.log; \
	    if $(MAKE) --no-print-directory chain-hop HOP_OUT=$(HOP_BAD)/$$name "$$@" > $$log 2>&1; then \
	      if [ "$$item" = pass ]; then echo "clean  $$name"; else echo "MISSED $$name: the check passed"; missed=$$((missed + 1)); fi; \
	    elif [ "$$item" = pass ]; then echo "FAILED $$name, see $$log"; missed=$$((missed + 1)); \
	    elif line=$$(grep -m1 -E "(FAIL|Error).*$$item" $$log); then echo "caught $$name: $$line"; \
	    else echo "MISSED $$name: failed, but not on $$item"; grep -m3 "FAIL" $$log; missed=$$((missed + 1)); fi; }; \
	  expect stand_in pass HOP_SLOW=$(HOP_CASES)/catshark_slow.lib HOP_FAST=$(HOP_CASES)/catshark_fast.lib; \
	  expect late_output setup/west_to_east HOP_SLOW=$(HOP_BAD)/catshark_slow_late.lib HOP_FAST=$(HOP_CASES)/catshark_fast.lib; \
	  expect late_return setup/east_to_west HOP_SLOW=$(HOP_BAD)/catshark_slow_late.lib HOP_FAST=$(HOP_CASES)/catshark_fast.lib; \
	  expect hold_arc hold/west_to_east HOP_SLOW=$(HOP_CASES)/catshark_slow.lib HOP_FAST=$(HOP_BAD)/catshark_fast_hold.lib; \
	  expect unchecked_input "setup east_to_west: 1 of 33 pins without a check" HOP_SLOW=$(HOP_BAD)/catshark_slow_unchecked.lib \
	    HOP_FAST=$(HOP_CASES)/catshark_fast.lib; \
	  expect missing_view "cannot read" HOP_SLOW=$(HOP_BAD)/absent.lib HOP_FAST=$(HOP_CASES)/catshark_fast.lib; \
	  echo "chain-hop-bad-inputs: $$missed missed"; [ $$missed -eq 0 ]'
