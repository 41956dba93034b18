SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)

PNR := laypnr -threads 4 -no_splash -exit

SIM_RUN := poppy sim
SIM_VERILATE := poppy verilate

EQUIV := eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
