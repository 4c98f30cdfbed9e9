SYNTH_EFFORT ?= high
SYNTH_GOAL ?= balanced
SYNTH_SCRIPT = tools/synth.tcl

# $(1): output folder
synth_run = gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
