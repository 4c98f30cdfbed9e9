RELEASE_DIR = build/signoff_work/release
RELEASE_LEVELS = link_bank victim_select mmu_top
# --record after a change that moves the main figures, whose table is then committed
SIGNOFF_ARGS ?=
# the specification's static drop limit, shared between the levels
SUPPLY_VOLTS = 0.7
DROP_LIMIT_PCT = 3
HANDOFF_DIR = build/handoff

.PHONY: signoff signoff-steps signoff-summary handoff

# threads of each level's sign-off run, and steps side by side: the top's run
# waits for the partitions' runs, which its levels check reads, and then has
# most of the machine to itself
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS_link_bank ?= 6
SIGNOFF_THREADS_victim_select ?= 3
SIGNOFF_THREADS_mmu_top ?= 14

# Every level from its sources to GDS, partitions first, then the sign-off
# command on each level and the project's own checks. Every step runs and is
# reported, and the target fails if any of them fails.
signoff:
	rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

RELEASE_STEPS = layout-link_bank layout-victim_select layout-mmu_top \
  $(addprefix signoff-,$(RELEASE_LEVELS)) flat-timing drop-sum \
  $(addprefix scan-shift-,$(RELEASE_LEVELS)) $(addprefix xcheck-,$(RELEASE_LEVELS)) \
  $(addprefix floorplan-,$(RELEASE_LEVELS))

# $(1): step name, $(2): command; its exit status and minutes are kept for the
# summary, and a failed step never stops the others
define release_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	bash -c '$(2)' > $(RELEASE_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( ($$(date +%s) - start + 59) / 60 ))" > $(RELEASE_DIR)/$(1).status; \
	tail -3 $(RELEASE_DIR)/$(1).log
endef

signoff-steps: $(addprefix release-,$(RELEASE_STEPS))

.PHONY: $(addprefix release-,$(RELEASE_STEPS))
release-layout-link_bank:
	$(call release_step,layout-link_bank,$(MAKE) --no-print-directory -j1 gds-link_bank abstract-link_bank)
release-layout-victim_select:
	$(call release_step,layout-victim_select,$(MAKE) --no-print-directory -j1 gds-victim_select abstract-victim_select)
release-layout-mmu_top: release-layout-link_bank release-layout-victim_select
	$(call release_step,layout-mmu_top,$(MAKE) --no-print-directory -j1 gds-mmu_top)

release-signoff-link_bank release-signoff-victim_select: release-signoff-%: release-layout-% $(MACRO_VIEW)
	$(call release_step,signoff-$*,signoff run signoff/$*.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS_$*) --out $(RELEASE_DIR)/$*)
release-signoff-mmu_top: release-layout-mmu_top $(addprefix release-signoff-,$(PARTITIONS)) $(MACRO_VIEW)
	$(call release_step,signoff-mmu_top,signoff run signoff/mmu_top.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS_mmu_top) \
	  -D partition_runs=$(RELEASE_DIR) --out $(RELEASE_DIR)/mmu_top)

release-flat-timing: release-layout-mmu_top
	$(call release_step,flat-timing,$(MAKE) --no-print-directory -j1 flat-timing-mmu_top)
release-drop-sum: release-signoff-mmu_top
	$(call release_step,drop-sum,python3 flow/check_drop_sum.py --def $(BUILD)/mmu_top/final.def --runs $(RELEASE_DIR) \
	  --levels $(PARTITIONS) --supply $(SUPPLY_VOLTS) --limit $(DROP_LIMIT_PCT))

# the top's scan shift runs the partitions' netlists under it
release-scan-shift-link_bank release-scan-shift-victim_select release-scan-shift-mmu_top: release-scan-shift-%: release-layout-%
	$(call release_step,scan-shift-$*,$(MAKE) --no-print-directory -j1 scan-shift LEVEL=$*)
$(addprefix release-xcheck-,$(RELEASE_LEVELS)): release-xcheck-%:
	$(call release_step,xcheck-$*,$(MAKE) --no-print-directory -j1 xcheck-$*)
release-floorplan-link_bank release-floorplan-victim_select release-floorplan-mmu_top: release-floorplan-%: release-layout-%
	$(call release_step,floorplan-$*,python3 flow/check_floorplan.py --level $* --build $(BUILD) --def $(BUILD)/$*/final.def)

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
