# Tools and their options

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_THREADS ?= 4

# Synthesis takes its inputs from the environment (SYNTH_TOP, SYNTH_FILELIST,
# SYNTH_SDC, SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_BLACKBOXES, SYNTH_OUT). The
# constraints source the sign-off helper, which the tool reads only from a
# folder it is given.
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC_DIR=/opt/signoff $(SYNTH_TOOL) tools/synth.tcl

# The router runs one Tcl script a call; $(1) is the script, $(2) the log.
PNR_RUN = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -no_init -exit -log $(2) $(1)

# Settings of the top's stages that are the router's own, sourced after
# the constraints.
PNR_TOP_HOOK := tools/pnr_hook_top.tcl

# One simulation: $(1) top, $(2) file list, $(3) further sources, $(4) plusargs
SIM_RUN = $(SIM_TOOL) sim --threads $(TOOL_THREADS) --top $(1) -f $(2) $(3) $(4)

# One equivalence job; the checker refuses paths through a link, so $(1) is
# given as a real path.
EQUIV_RUN = $(EQUIV_TOOL) --config $(realpath $(1))

.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  printf '%-10s ' $$tool; $$tool --version 2>&1 | head -n 1; \
	done

# Synthesis effort of the 900 MHz grade (flow/README.rst, 900 MHz grade:
# closure plan, Synthesis): the tool also builds at its default and keeps
# the better netlist.
SYNTH_HIGH_EFFORT := high
