# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_EFFORT := medium
# slvt counts as twice its area, which keeps it near a tenth of the cells
SYNTH_LEAK_PRICE := 1

# place and route
PNR := laypnr -no_splash -no_init -threads 4 -exit
PNR_VERSION := laypnr --version
SYNTH_VERSION := gatesyn --version

# the tools that the flow and the checks call
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
include tools/sim.mk
