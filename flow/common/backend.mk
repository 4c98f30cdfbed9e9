# repair margins after the tree, in ps
SETUP_MARGIN ?= 5
HOLD_MARGIN ?= 10

# clocks on ports of their own that are delayed to another's mean arrival
# (follower:leader), by buffers of about CLOCK_FOLLOWER_STEP ps at the slow corner
CLOCK_FOLLOWERS ?=
CLOCK_FOLLOWER_BUFFER ?= BUFx2_ASAP7_75t_R
CLOCK_FOLLOWER_STEP ?= 25

# each register file macro's clock pins get a buffer of their own
CLOCK_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_R

# routing
ROUTE_LAYER_ADJUSTMENT ?= 0.25
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# fill and stream out; the merge needs a Python with the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
FILL_CELLS ?= $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS_FILES ?= $(EXTRA_GDS_FILES)
GDS_ALLOW_EMPTY ?= fakeregfile_.*

# the partitions' views at every corner, for the repairs after the tree
EXTRA_CORNER_LIB_FILES = $(foreach corner,typical fast,$(subst _slow.lib,_$(corner).lib,$(EXTRA_LIB_FILES)))

export MACRO_NAMES CLOCK_FOLLOWERS CLOCK_FOLLOWER_BUFFER CLOCK_FOLLOWER_STEP CLOCK_MACRO_BUFFER SETUP_MARGIN HOLD_MARGIN ROUTE_LAYER_ADJUSTMENT RCX_RULES FILL_CELLS

.PHONY: cts route eco final gds sdc backend
backend: gds

# clock tree, setup and hold repair
CTS_INPUTS = $(OUT)/place.def $(SDC_FILE) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/cts.tcl $(LEVEL_DIR)/config.mk \
  $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES) $(EXTRA_CORNER_LIB_FILES)
CTS_SETTINGS = $(MACRO_NAMES) $(MACRO_HALO) $(CLOCK_FOLLOWERS) $(CLOCK_FOLLOWER_BUFFER) $(CLOCK_FOLLOWER_STEP) $(CLOCK_MACRO_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(PNR_TOOL_VERSION)

$(OUT)/cts.sha: $(OUT)/place.odb FORCE
	$(call write_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(OUT)/cts.odb: $(OUT)/cts.sha
	@echo "clock tree of $(DESIGN_NAME)"
	$(call timed,cts,$(call pnr_run,$(FLOW_COMMON)/cts.tcl,$(OUT)/logs/cts.log) || { rm -f $@; exit 1; })

cts: $(OUT)/cts.odb

# global and detailed routing
ROUTE_INPUTS = $(OUT)/cts.def $(SDC_FILE) $(RCX_RULES) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/route.tcl $(LEVEL_DIR)/config.mk \
  $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES) $(EXTRA_CORNER_LIB_FILES)
ROUTE_SETTINGS = $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_LAYER_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PNR_TOOL_VERSION)

$(OUT)/route.sha: $(OUT)/cts.odb FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(OUT)/route.odb: $(OUT)/route.sha
	@echo "routing of $(DESIGN_NAME)"
	$(call timed,route,$(call pnr_run,$(FLOW_COMMON)/route.tcl,$(OUT)/logs/route.log) || { rm -f $@; exit 1; })

route: $(OUT)/route.odb

# repair of the routed layout one corner at a time, setup at the slow corner
# and hold at the fast one, for levels that set ECO = 1; the final stage then
# starts from it
ECO ?= 0
FINAL_SOURCE = $(if $(filter 1,$(ECO)),eco,route)
export FINAL_SOURCE

ECO_INPUTS = $(OUT)/route.def $(OUT)/route.spef $(SDC_FILE) $(RCX_RULES) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/eco.tcl \
  $(LEVEL_DIR)/config.mk $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES) $(EXTRA_CORNER_LIB_FILES)

$(OUT)/eco.sha: $(OUT)/route.odb FORCE
	$(call write_stamp,$(ECO_INPUTS),$(SETUP_MARGIN) $(HOLD_MARGIN) $(PNR_TOOL_VERSION))

$(OUT)/eco.odb: $(OUT)/eco.sha
	@echo "routed repair of $(DESIGN_NAME), one corner at a time"
	$(call timed,eco_setup,ECO_CORNER=slow ECO_FROM=route ECO_TO=eco_setup \
	  $(call pnr_run,$(FLOW_COMMON)/eco.tcl,$(OUT)/logs/eco_setup.log) || { rm -f $@; exit 1; })
	$(call timed,eco_hold,ECO_CORNER=fast ECO_FROM=eco_setup ECO_TO=eco \
	  $(call pnr_run,$(FLOW_COMMON)/eco.tcl,$(OUT)/logs/eco_hold.log) || { rm -f $@; exit 1; })

eco: $(OUT)/eco.odb

# fillers, final checks and parasitics
FINAL_INPUTS = $(OUT)/$(FINAL_SOURCE).def $(SDC_FILE) $(RCX_RULES) $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/final.tcl \
  $(FLOW_COMMON)/final_timing.tcl $(FLOW_COMMON)/picture.tcl $(LEVEL_DIR)/config.mk \
  $(EXTRA_LEF_FILES) $(EXTRA_LIB_FILES) $(EXTRA_CORNER_LIB_FILES)
FINAL_SETTINGS = $(FILL_CELLS) $(PNR_TOOL_VERSION)

$(OUT)/final.sha: $(OUT)/$(FINAL_SOURCE).odb FORCE
	$(call write_stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(OUT)/final.odb: $(OUT)/final.sha
	@echo "final database of $(DESIGN_NAME)"
	$(call timed,final,$(call pnr_run,$(FLOW_COMMON)/final.tcl,$(OUT)/logs/final.log) || { rm -f $@; exit 1; })
	@for figure in slow:max typical:max fast:min; do \
	  FIGURE_CORNER=$${figure%:*} FIGURE_SIDE=$${figure#*:} \
	    $(call pnr_run,$(FLOW_COMMON)/final_timing.tcl,$(OUT)/logs/final_timing_$${figure%:*}.log) || { rm -f $@; exit 1; }; \
	done
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(OUT)/final.def IMAGE_FILE=$(OUT)/final.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_COMMON)/picture.tcl > $(OUT)/logs/final_picture.log 2>&1

final: $(OUT)/final.odb

# stream out, with the cells' and macros' layouts merged in
GDS_INPUTS = $(OUT)/final.def $(FLOW_COMMON)/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(EXTRA_LEF_FILES) \
  $(CELL_GDS_FILES) $(MACRO_GDS_FILES)

$(OUT)/gds.sha: $(OUT)/final.odb FORCE
	$(call write_stamp,$(GDS_INPUTS),$(GDS_ALLOW_EMPTY))

$(OUT)/final.gds: $(OUT)/gds.sha
	@echo "stream out of $(DESIGN_NAME)"
	$(call timed,gds,$(PYTHON_EXE) $(FLOW_COMMON)/gds.py --def $(OUT)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(EXTRA_LEF_FILES) --gds $(CELL_GDS_FILES) $(MACRO_GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(OUT)/logs/gds.log 2>&1 || { tail -20 $(OUT)/logs/gds.log; exit 1; })

gds: $(OUT)/final.gds

# a small picture of the routed layout, for the README
SMALL_IMAGE_RESOLUTION ?= 0.9

$(OUT)/final_small.png: $(OUT)/final.odb $(FLOW_COMMON)/picture.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(OUT)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$(SMALL_IMAGE_RESOLUTION) \
	  openroad -threads $(THREADS) -no_splash -exit $(FLOW_COMMON)/picture.tcl > $(OUT)/logs/final_small_picture.log 2>&1

small-picture: $(OUT)/final_small.png

# Plain constraints for the hand-off, one file a mode and corner, with the
# port budgets counted from the clock arrival measured on the routed layout
SDC_MODES = func shift
SDC_CORNERS = slow typical fast
MODE_SDC_FILES = $(foreach mode,$(SDC_MODES),constraints/$(DESIGN_NAME).$(mode).sdc)
PLAIN_SDC = $(OUT)/sdc/$(DESIGN_NAME).func.slow.sdc

$(OUT)/sdc.sha: $(OUT)/final.odb FORCE
	$(call write_stamp,$(OUT)/final.def $(OUT)/final.spef $(MODE_SDC_FILES) $(FLOW_COMMON)/standalone_sdc.tcl \
	  $(EXTRA_LIB_FILES) $(EXTRA_CORNER_LIB_FILES),$(SDC_MODES) $(SDC_CORNERS) $(PNR_TOOL_VERSION))

$(PLAIN_SDC): $(OUT)/sdc.sha
	@echo "plain constraints of $(DESIGN_NAME)"
	@mkdir -p $(OUT)/sdc
	$(call timed,sdc,for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	  SDC_CORNER=$$corner SDC_SOURCE=constraints/$(DESIGN_NAME).$$mode.sdc SDC_TARGET=$(OUT)/sdc/$(DESIGN_NAME).$$mode.$$corner.sdc \
	    $(call corner_views,$$corner) \
	    $(call pnr_run,$(FLOW_COMMON)/standalone_sdc.tcl,$(OUT)/logs/sdc_$${mode}_$$corner.log) \
	    || { rm -f $(PLAIN_SDC); exit 1; }; \
	done; done)

sdc: $(PLAIN_SDC)
