SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)

PNR := laypnr -threads 4 -no_splash -exit

SIM_RUN := poppy sim
SIM_VERILATE := poppy verilate
SIM_THREADS := --threads 1 --build-threads 1
SIM_TOP_OPTION := --top
SIM_NETLIST_OPTIONS := -nospecify

# the project's own checks run the layout tool on two threads beside the flow
CHECK_PNR := laypnr -threads 2 -no_splash -exit

EQUIV := eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
