RELEASE_DIR = build/signoff_work/release
RELEASE_LEVELS = link_bank victim_select mmu_top
# --record after a change that moves the main figures, whose table is then committed
SIGNOFF_ARGS ?=
# the specification's static drop limit, shared between the levels
SUPPLY_VOLTS = 0.7
DROP_LIMIT_PCT = 3
HANDOFF_DIR = build/handoff

.PHONY: signoff signoff-layouts signoff-steps signoff-summary handoff

# Every level from its sources to GDS, partitions first, then the sign-off
# command on each level and the project's own checks. Every step runs and is
# reported, and the target fails if any of them fails.
signoff:
	rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

RELEASE_STEPS = layout-link_bank layout-victim_select layout-mmu_top \
  $(addprefix signoff-,$(RELEASE_LEVELS)) flat-timing drop-sum \
  $(addprefix scan-shift-,$(RELEASE_LEVELS)) $(addprefix xcheck-,$(RELEASE_LEVELS)) \
  $(addprefix floorplan-,$(RELEASE_LEVELS))

signoff-steps: $(MACRO_VIEW)
	@step() { \
	  name=$$1; shift; echo "== $$name"; start=$$(date +%s); \
	  "$$@" > $(RELEASE_DIR)/$$name.log 2>&1; status=$$?; \
	  echo "$$status $$(( ($$(date +%s) - start + 59) / 60 ))" > $(RELEASE_DIR)/$$name.status; \
	  tail -3 $(RELEASE_DIR)/$$name.log; \
	}; \
	step layout-link_bank $(MAKE) --no-print-directory gds-link_bank abstract-link_bank; \
	step layout-victim_select $(MAKE) --no-print-directory gds-victim_select abstract-victim_select; \
	step layout-mmu_top $(MAKE) --no-print-directory gds-mmu_top; \
	for level in $(PARTITIONS); do \
	  step signoff-$$level signoff run signoff/$$level.toml $(SIGNOFF_ARGS) -j $(THREADS) --out $(RELEASE_DIR)/$$level; \
	done; \
	step signoff-mmu_top signoff run signoff/mmu_top.toml $(SIGNOFF_ARGS) -j $(THREADS) -D partition_runs=$(RELEASE_DIR) --out $(RELEASE_DIR)/mmu_top; \
	step flat-timing $(MAKE) --no-print-directory flat-timing-mmu_top; \
	step drop-sum python3 flow/check_drop_sum.py --def $(BUILD)/mmu_top/final.def --runs $(RELEASE_DIR) \
	  --levels $(PARTITIONS) --supply $(SUPPLY_VOLTS) --limit $(DROP_LIMIT_PCT); \
	for level in $(RELEASE_LEVELS); do \
	  step scan-shift-$$level $(MAKE) --no-print-directory scan-shift LEVEL=$$level; \
	  step xcheck-$$level $(MAKE) --no-print-directory xcheck-$$level; \
	  step floorplan-$$level python3 flow/check_floorplan.py --level $$level --build $(BUILD) --def $(BUILD)/$$level/final.def; \
	done

signoff-summary:
	@failed=0; for step in $(RELEASE_STEPS); do \
	  status=none; minutes=0; \
	  test -e $(RELEASE_DIR)/$$step.status && read status minutes < $(RELEASE_DIR)/$$step.status; \
	  if [ "$$status" = 0 ]; then result=pass; else result="FAIL ($$status)"; failed=$$((failed + 1)); fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(RELEASE_DIR)/$$step.log 2>/dev/null | tail -1 | cut -c1-60); \
	  printf '%-24s %4s min  %s  %s\n' "$$step" "$$minutes" "$$result" "$$verdict"; \
	done | tee $(RELEASE_DIR)/summary.txt; \
	failed=$$(grep -c "FAIL (" $(RELEASE_DIR)/summary.txt); echo "$$failed steps failed"; test $$failed = 0

# views for chip integration: GDS, abstract LEF, Liberty per corner, netlist,
# SPEF and plain constraints of every level, the top's edge pin orders checked
# against its routed layout, and a manifest
handoff: $(foreach level,$(RELEASE_LEVELS),gds-$(level) abstract-$(level) sdc-$(level))
	python3 flow/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) $(RELEASE_LEVELS)
	python3 flow/check_pin_order.py --def $(BUILD)/mmu_top/final.def \
	  --west $(HANDOFF_DIR)/mmu_top/pin_order_west.txt --east $(HANDOFF_DIR)/mmu_top/pin_order_east.txt

# The plain constraints in static timing on the hand-off views alone, against
# the project's constraints on the routed layouts, one session a level, mode,
# corner and set of constraints
HANDOFF_TIMING_DIR = $(BUILD)/handoff_timing
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
PARTITION_LIBS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level)_$$corner.lib)
HANDOFF_PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/$(level)/$(level).lef)
HANDOFF_PARTITION_LIBS = $(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/$(level)/$(level)_$$corner.lib)

.PHONY: handoff-timing
handoff-timing: handoff
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@for level in $(RELEASE_LEVELS); do \
	  if [ $$level = mmu_top ]; then above=1; else above=0; fi; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    name=$$level.$$mode.$$corner; echo "static timing of $$name"; \
	    DESIGN_NAME=$$level TIMING_CORNER=$$corner TIMING_VIEWS=project TIMING_DB=$(BUILD)/$$level/final.odb \
	      TIMING_LEF_FILES="$$( [ $$above = 1 ] && echo $(PARTITION_LEFS) )" \
	      TIMING_LIB_FILES="$$( [ $$above = 1 ] && echo $(PARTITION_LIBS) )" \
	      TIMING_SPEF=$(BUILD)/$$level/final.spef TIMING_SDC=constraints/$$level.$$mode.sdc \
	      TIMING_FIGURES=$(HANDOFF_TIMING_DIR)/$$name.project.txt TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" \
	      SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	      $(call pnr_run,flow/handoff_timing.tcl,$(HANDOFF_TIMING_DIR)/$$name.project.log) || exit 1; \
	    DESIGN_NAME=$$level TIMING_CORNER=$$corner TIMING_VIEWS=handoff TIMING_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v \
	      TIMING_LEF_FILES="$$( [ $$above = 1 ] && echo $(HANDOFF_PARTITION_LEFS) )" \
	      TIMING_LIB_FILES="$$( [ $$above = 1 ] && echo $(HANDOFF_PARTITION_LIBS) )" \
	      TIMING_SPEF=$(HANDOFF_DIR)/$$level/$$level.spef TIMING_SDC=$(HANDOFF_DIR)/$$level/$$name.sdc \
	      TIMING_FIGURES=$(HANDOFF_TIMING_DIR)/$$name.handoff.txt TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" \
	      SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	      $(call pnr_run,flow/handoff_timing.tcl,$(HANDOFF_TIMING_DIR)/$$name.handoff.log) || exit 1; \
	  done; done; \
	done
	@python3 flow/compare_handoff_timing.py $(HANDOFF_TIMING_DIR) > $(HANDOFF_TIMING_DIR)/summary.txt; \
	  status=$$?; cat $(HANDOFF_TIMING_DIR)/summary.txt; exit $$status

# pictures of each level's routed layout, for the README and the run records
.PHONY: readme-picture
readme-picture: $(foreach level,$(LEVELS),gds-$(level))
	@for level in $(LEVELS); do \
	  resolution=0.3; [ $$level = mmu_top ] && resolution=0.9; \
	  $(call level_make,$$level) small-picture SMALL_IMAGE_RESOLUTION=$$resolution || exit 1; \
	  cp $(BUILD)/$$level/final_small.png runs/$${level}_final.png; \
	done
