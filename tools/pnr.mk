PNR_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)

# $(1): stage script, $(2): log file
pnr_run = laypnr -threads $(THREADS) -no_splash -no_init -log $(2) -exit $(1) > /dev/null
