BUILD ?= build
# synthesis and layout results depend on the thread count, so it is fixed here
# whatever the caller passes
override THREADS := 4
LEVEL_DIR ?= flow/$(LEVEL)
OUT = $(BUILD)/$(LEVEL)
FLOW_COMMON = flow/common
SCAN_DIR = flow/scan

include $(FLOW_COMMON)/asap7.mk
include $(FLOW_COMMON)/levels.mk
-include $(LEVEL_DIR)/config.mk
include tools/synth.mk
include tools/pnr.mk

DESIGN_NAME ?= $(LEVEL)
VERILOG_FILES ?= $($(LEVEL)_VERILOG_FILES)
SYNTH_BLACKBOXES ?= $($(LEVEL)_SYNTH_BLACKBOXES)
SYNTH_KEEP_MODULES ?=
EXTRA_LIB_FILES ?= $($(LEVEL)_EXTRA_LIB_FILES)
SYNTH_DIR = $(OUT)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SDC_FILE ?= constraints/$(DESIGN_NAME).func.sdc
SDC_INCLUDE_DIR ?= /opt/signoff
LIB_FILES = $(SLOW_LIB_FILES) $(EXTRA_LIB_FILES)
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M6
SCAN_MAX_LENGTH ?= 1000
MACRO_HALO ?= 1.5
CORE_MARGIN ?= 1.08
PLACE_DENSITY ?= 0.70
IMAGE_RESOLUTION ?= 0.15

export DESIGN_NAME VERILOG_FILES SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_DIR SYNTH_EFFORT SYNTH_GOAL
export SDC_FILE SDC_INCLUDE_DIR LIB_FILES SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES EXTRA_LIB_FILES TECH_LEF SC_LEF EXTRA_LEF_FILES
export DONT_USE_CELLS THREADS SET_RC_TCL MAKE_TRACKS PLACE_SITE TAP_CELL_NAME
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL PIN_SIDE PIN_LAYER
export FLOORPLAN_PLAN PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export SCAN_MAX_LENGTH SCAN_SYNC_PATTERN PORT_REGISTERS PARTITION_REGISTERS KEEP_PORT_BUFFERS FLOW_COMMON SCAN_DIR OUT LEVEL_DIR SYNTH_NETLIST

# $(1): stage name, $(2): command; the wall time goes to logs/times.txt
define timed
	@mkdir -p $(OUT)/logs
	@start=$$(date +%s); $(2) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s $$(date +%H:%M)" >> $(OUT)/logs/times.txt
endef

# content stamps: each is rewritten only when the hash of its files or the
# text of its settings changes, so a stage reruns on a change of content and
# never on a touch alone
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE synth floorplan place abstract picture all
FORCE:

all: gds abstract picture

# synthesis
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(EXTRA_LIB_FILES) $(FLOW_COMMON)/levels.mk
SYNTH_SETTINGS = $(DESIGN_NAME) $(SYNTH_BLACKBOXES) $(SYNTH_KEEP_MODULES) $(SYNTH_EFFORT) $(SYNTH_GOAL) $(DONT_USE_CELLS) $(LIB_FILES) $(SYNTH_TOOL_VERSION)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(DESIGN_NAME)"
	$(call timed,synth,$(call synth_run,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@python3 $(FLOW_COMMON)/cell_mix.py $(SYNTH_NETLIST) $(DESIGN_NAME) > $(SYNTH_DIR)/cell_mix.txt
	@cat $(SYNTH_DIR)/cell_mix.txt

synth: $(SYNTH_NETLIST)

# floorplan, scan swap and power grid
LEVEL_SCRIPTS = $(wildcard $(LEVEL_DIR)/*.py $(LEVEL_DIR)/*.tcl)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/floorplan.tcl $(FLOW_COMMON)/macro_access.tcl \
  $(FLOW_COMMON)/plan.py $(FLOORPLAN_PLAN) $(PDN_TCL) $(SCAN_DIR)/swap.tcl $(LEVEL_DIR)/config.mk \
  $(LEVEL_SCRIPTS) $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES)
FLOORPLAN_SETTINGS = $(MACRO_NAMES) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) \
  $(PIN_SIDE) $(PIN_LAYER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PNR_TOOL_VERSION)

$(OUT)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.sha
	@echo "floorplan of $(DESIGN_NAME)"
	@mkdir -p $(OUT)/logs $(OUT)/reports
	$(call timed,floorplan,$(call pnr_run,$(FLOW_COMMON)/floorplan.tcl,$(OUT)/logs/floorplan.log))

floorplan: $(OUT)/floorplan.odb

# placement and scan stitch
PLACE_INPUTS = $(OUT)/floorplan.def $(SDC_FILE) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/place.tcl \
  $(SCAN_DIR)/stitch.tcl $(SCAN_DIR)/enable_tree.tcl $(FLOW_COMMON)/port_registers.tcl $(FLOW_COMMON)/partition_registers.tcl \
  $(LEVEL_DIR)/config.mk $(LEVEL_SCRIPTS) $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES)
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_MAX_LENGTH) $(SCAN_SYNC_PATTERN) $(PORT_REGISTERS) $(PARTITION_REGISTERS) $(MACRO_HALO) $(KEEP_PORT_BUFFERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PNR_TOOL_VERSION)

$(OUT)/place.sha: $(OUT)/floorplan.odb FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(OUT)/place.odb: $(OUT)/place.sha
	@echo "placement of $(DESIGN_NAME)"
	$(call timed,place,$(call pnr_run,$(FLOW_COMMON)/place.tcl,$(OUT)/logs/place.log))
	@python3 $(FLOW_COMMON)/cell_mix.py $(OUT)/place.v $(DESIGN_NAME) > $(OUT)/reports/place_cell_mix.txt \
	  || { cat $(OUT)/reports/place_cell_mix.txt; exit 1; }

place: $(OUT)/place.odb

# abstract for the level above, from the routed layout, one session a corner;
# a level with partitions reads their views at the same corner
corner_views = EXTRA_LIB_FILES="$(subst _slow.lib,_$(1).lib,$(EXTRA_LIB_FILES))"

$(OUT)/abstract.sha: $(OUT)/final.odb FORCE
	$(call write_stamp,$(OUT)/final.def $(OUT)/final.spef $(SDC_FILE) $(FLOW_COMMON)/abstract.tcl,$(PNR_TOOL_VERSION))

$(OUT)/abstract/$(DESIGN_NAME).lef: $(OUT)/abstract.sha
	@echo "abstract of $(DESIGN_NAME)"
	@mkdir -p $(OUT)/abstract
	$(call timed,abstract_slow,CORNER=slow $(call pnr_run,$(FLOW_COMMON)/abstract.tcl,$(OUT)/logs/abstract_slow.log))
	$(call timed,abstract_typical,CORNER=typical $(call corner_views,typical) \
	  $(call pnr_run,$(FLOW_COMMON)/abstract.tcl,$(OUT)/logs/abstract_typical.log))
	$(call timed,abstract_fast,CORNER=fast $(call corner_views,fast) \
	  $(call pnr_run,$(FLOW_COMMON)/abstract.tcl,$(OUT)/logs/abstract_fast.log))

abstract: $(OUT)/abstract/$(DESIGN_NAME).lef

# picture
$(OUT)/picture.sha: $(OUT)/place.odb FORCE
	$(call write_stamp,$(OUT)/place.def $(FLOW_COMMON)/picture.tcl,$(IMAGE_RESOLUTION))

$(OUT)/place.png: $(OUT)/picture.sha
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(OUT)/place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_COMMON)/picture.tcl > $(OUT)/logs/picture.log 2>&1

picture: $(OUT)/place.png
-include flow/common/backend.mk
