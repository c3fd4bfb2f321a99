# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

# THREADS
THREADS := 4
export SYNTH_THREADS := $(THREADS)

# LAYOUT HOOKS
# Each layout stage sources the file of its own name from this folder, for what laypnr takes beyond
# OpenROAD's commands.
export FLOW_HOOKS := tools/hooks

# COMMAND LINES
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
LINT_RUN = $(SYNTH) lint
LEC_RUN = $(LEC) --config

# VERSIONS
# Each stage's content stamp carries these, so a new release of a tool redoes the stages that it runs.
TOOL_VERSIONS = $(shell $(SYNTH) --version | head -n 1; $(PNR) --version | head -n 1; $(SIM) --version | head -n 1)
