# Team tools: synthesis, place and route, simulation, equivalence
# The Makefile reaches them only through the variables below.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions go into the stamps, so a new tool reruns its stages.
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

# Synthesis: $(call synthesize,OUT_DIR,RTL_FILES,LOG)
# The run record ends the run on an SDC command that fails. A constraint that
# names nothing is only a warning (SDC-002), so the log is searched for it.
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }; \
  ! grep '\.sdc:[0-9]*: .*nothing is named' $(3) || { echo "synthesis: the constraints name objects that the design lacks" >&2; exit 1; }

# Layout steps: $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -v '^\[INFO' $(2) | tail -30; exit 1; }

# Equivalence of a layout netlist with the RTL: $(call prove,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
prove = tools/prove.sh $(1) $(2) $(3) $(THREADS) $(4)
