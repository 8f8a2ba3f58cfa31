# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Run the synthesis script with the settings in the environment
SYNTH_COMMAND = $(SYNTH_EXE) tools/synth.tcl

# Run a layout script in batch
PNR_COMMAND = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# Hooks of the layout flow that use the router's own commands
PNR_HOOKS = $(PROJECT_ROOT)/tools
