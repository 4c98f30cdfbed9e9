BUILD ?= build
THREADS ?= 4
PARTITIONS = link_bank victim_select
LEVELS = $(PARTITIONS) mmu_top
STAGES = synth floorplan place cts route final gds abstract sdc picture

.PHONY: all partitions cells
all: handoff

include tools/sim.mk
include tools/scan.mk
-include check.mk
-include signoff.mk
-include model/model.mk
-include flow/mmu_top/top.mk

level_make = $(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS)

# one target a stage and level, such as place-link_bank
define level_targets
.PHONY: $(addsuffix -$(1),$(STAGES)) check-floorplan-$(1)
$(foreach stage,$(STAGES),$(stage)-$(1)):
	@$$(call level_make,$(1)) $$(firstword $$(subst -, ,$$@))
check-floorplan-$(1): place-$(1)
	python3 flow/check_floorplan.py --level $(1) --build $(BUILD)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# a partition's name runs all its stages in one pass over the stamps
.PHONY: $(PARTITIONS)
$(PARTITIONS):
	@$(call level_make,$@) gds abstract picture

partitions: $(PARTITIONS)

# cell counts of every level, which QUEUES is sized from
cells: $(addprefix synth-,$(LEVELS))
	@mkdir -p $(BUILD)/flow_part
	python3 flow/common/cell_count.py $(BUILD) $(LEVELS) > $(BUILD)/flow_part/cell_counts.txt
	@cat $(BUILD)/flow_part/cell_counts.txt
