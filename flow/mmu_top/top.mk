BUILD ?= build
THREADS ?= 4

include flow/common/asap7.mk
include tools/pnr.mk

TOP_OUT = $(BUILD)/mmu_top
TOP_STAND_IN = $(TOP_OUT)/stand_in
TOP_SDC = constraints/mmu_top.func.sdc
TOP_PARTITION_LEFS ?= $(BUILD)/link_bank/abstract/link_bank.lef $(BUILD)/victim_select/abstract/victim_select.lef
TOP_PARTITION_LIBS ?= $(wildcard $(BUILD)/link_bank/abstract/link_bank_slow.lib \
  $(BUILD)/victim_select/abstract/victim_select_slow.lib)
top_make = $(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=mmu_top BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: stand-in-mmu_top floorplan-picture-mmu_top flat-timing-mmu_top

# floorplan on stand-in partitions, sized from their synthesized area where
# there is one, and on the top's own netlist once synthesized
TOP_STAND_IN_NETLIST = $(firstword $(wildcard $(TOP_OUT)/synth/mmu_top.v) $(TOP_STAND_IN)/mmu_top.v)

stand-in-mmu_top:
	@mkdir -p $(TOP_STAND_IN)
	python3 flow/mmu_top/stand_in.py --out $(TOP_STAND_IN) \
	  --bank-area $(BUILD)/link_bank/synth/area.txt --select-area $(BUILD)/victim_select/synth/area.txt
	@$(top_make) OUT=$(TOP_STAND_IN) SYNTH_NETLIST=$(TOP_STAND_IN_NETLIST) -o $(TOP_STAND_IN_NETLIST) \
	  EXTRA_LEF_FILES="$(TOP_STAND_IN)/link_bank.lef $(TOP_STAND_IN)/victim_select.lef" EXTRA_LIB_FILES= floorplan
	@$(MAKE) --no-print-directory -f flow/mmu_top/top.mk TOP_PICTURE_DIR=$(TOP_STAND_IN) \
	  TOP_PICTURE_LEFS="$(TOP_STAND_IN)/link_bank.lef $(TOP_STAND_IN)/victim_select.lef" floorplan-picture-mmu_top

# floorplan picture
TOP_PICTURE_DIR ?= $(TOP_OUT)
TOP_PICTURE_LEFS ?= $(TOP_PARTITION_LEFS)

floorplan-picture-mmu_top:
	@QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" EXTRA_LEF_FILES="$(TOP_PICTURE_LEFS)" \
	  IMAGE_DEF=$(TOP_PICTURE_DIR)/floorplan.def IMAGE_FILE=$(TOP_PICTURE_DIR)/floorplan.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/mmu_top/image.tcl > $(TOP_PICTURE_DIR)/logs/floorplan_picture.log 2>&1
	@echo "picture in $(TOP_PICTURE_DIR)/floorplan.png"

# the top's placement comes from the stages (make place-mmu_top)
TOP_PLACE_DIR ?= $(TOP_OUT)

# Flat timing over every level's netlist. Until the levels are routed, the
# parasitics are placement estimates, one file per level.
TOP_FLAT = $(BUILD)/flow_top/flat
FLAT_LEVELS = mmu_top link_bank victim_select
FLAT_DB_mmu_top ?= $(TOP_PLACE_DIR)/place.odb
FLAT_DB_link_bank ?= $(BUILD)/link_bank/place.odb
FLAT_DB_victim_select ?= $(BUILD)/victim_select/place.odb
FLAT_NETLIST_mmu_top ?= $(TOP_PLACE_DIR)/place.v
FLAT_NETLIST_link_bank ?= $(BUILD)/link_bank/place.v
FLAT_NETLIST_victim_select ?= $(BUILD)/victim_select/place.v
FLAT_SDC_mmu_top = $(TOP_SDC)
FLAT_SDC_link_bank = constraints/link_bank.func.sdc
FLAT_SDC_victim_select = constraints/victim_select.func.sdc
FLAT_LEFS_mmu_top = $(TOP_PARTITION_LEFS)
FLAT_LIBS_mmu_top = $(TOP_PARTITION_LIBS)

define flat_spef
$(TOP_FLAT)/$(1).spef: $(FLAT_DB_$(1))
	@mkdir -p $(TOP_FLAT)
	@FLOW_COMMON=flow/common SPEF_DB=$(FLAT_DB_$(1)) SPEF_FILE=$$@ SDC_FILE=$(FLAT_SDC_$(1)) \
	  TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" EXTRA_LEF_FILES="$(FLAT_LEFS_$(1))" \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" EXTRA_LIB_FILES="$(FLAT_LIBS_$(1))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" SET_RC_TCL=$(SET_RC_TCL) THREADS=$(THREADS) \
	  $$(call pnr_run,flow/mmu_top/placement_spef.tcl,$(TOP_FLAT)/spef_$(1).log)
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_spef,$(level))))

# Once every level is routed, its extracted parasitics and built tree are
# used; until then, placement estimates with ideal clocks.
FLAT_ROUTED = $(and $(wildcard $(TOP_OUT)/final.spef),$(wildcard $(BUILD)/link_bank/final.spef),$(wildcard $(BUILD)/victim_select/final.spef))
FLAT_SPEF_FILE = $(if $(FLAT_ROUTED),$(BUILD)/$(1)/final.spef,$(TOP_FLAT)/$(1).spef)
FLAT_SPEF = top $(call FLAT_SPEF_FILE,mmu_top) \
  $(foreach bank,0 1 2 3,u_bank$(bank) $(call FLAT_SPEF_FILE,link_bank)) u_select $(call FLAT_SPEF_FILE,victim_select)
FLAT_NETLISTS = $(if $(FLAT_ROUTED),$(foreach level,$(FLAT_LEVELS),$(BUILD)/$(level)/final.v),\
  $(foreach level,$(FLAT_LEVELS),$(FLAT_NETLIST_$(level))))
FLAT_INPUTS = $(if $(FLAT_ROUTED),,$(foreach level,$(FLAT_LEVELS),$(TOP_FLAT)/$(level).spef))

# partition port budgets as in the partitions' sign-off configurations (ps)
FLAT_INPUT_BUDGET = 500
FLAT_OUTPUT_BUDGET = 500
FLAT_SETUP_UNCERTAINTY = 25

flat-timing-mmu_top: $(FLAT_INPUTS)
	@mkdir -p $(TOP_FLAT)
	@echo "flat timing on $(if $(FLAT_ROUTED),routed levels with their trees,placed levels with ideal clocks)"
	@status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF_slow="$(FLAT_SPEF)" FLAT_SPEF_fast="$(FLAT_SPEF)" \
	  FLAT_PROPAGATED=$(if $(FLAT_ROUTED),1,0) FLAT_REPORTS=$(TOP_FLAT) FLAT_ROUND_TRIP_BANK=u_bank0 \
	  FLAT_INPUT_BUDGET=$(FLAT_INPUT_BUDGET) FLAT_OUTPUT_BUDGET=$(FLAT_OUTPUT_BUDGET) FLAT_SETUP_UNCERTAINTY=$(FLAT_SETUP_UNCERTAINTY) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	  $(call pnr_run,flow/flat_timing.tcl,$(TOP_FLAT)/flat_timing_$$corner.log) || status=1; \
	  grep '^FAIL' $(TOP_FLAT)/flat_timing_$$corner.log; \
	done; cat $(TOP_FLAT)/slow_summary.rpt $(TOP_FLAT)/fast_summary.rpt $(TOP_FLAT)/round_trip.rpt; exit $$status
