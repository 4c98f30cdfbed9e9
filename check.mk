CHECK_LEVELS = link_bank victim_select mmu_top
CHECK_THREADS ?= 4
CHECK_DIR = build/signoff_work/check
SIGNOFF_OUT = build/signoff_work/ci
MACRO_VIEW = build/signoff_work/views/fakeregfile_128x64.lib

include tools/equiv.mk

# time limits of one step, in minutes
CHECK_FUNCTION_MINUTES ?= 75
CHECK_FLOW_MINUTES ?= 45
CHECK_EARLY_MINUTES ?= 40
CHECK_FLOORPLAN_MINUTES ?= 10
CHECK_EQUIV_MINUTES ?= 30

# the flow at full size through detailed routing and stream-out, and the
# partitions' views from their routed layouts
CHECK_FLOW_link_bank = gds-link_bank abstract-link_bank
CHECK_FLOW_victim_select = gds-victim_select abstract-victim_select
CHECK_FLOW_mmu_top = gds-mmu_top

# Each step runs under a time limit, and its exit status and minutes are kept
# for the summary. A step never stops make, so that every step is reported.
define run_step
	@mkdir -p $(CHECK_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); \
	timeout $(2)m bash -c '$(3)' > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( ($$(date +%s) - start + 59) / 60 ))" > $(CHECK_DIR)/$(1).status; \
	tail -3 $(CHECK_DIR)/$(1).log
endef

.PHONY: check check-steps check-views check-summary

# Steps run side by side where they can, CHECK_JOBS at a time. A level's
# early run, floorplan check and equivalence wait for its flow, and the top's
# flow waits for the partitions' abstracts.
CHECK_JOBS ?= 3

check:
	rm -rf $(CHECK_DIR)
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) --output-sync=target check-steps
	@$(MAKE) --no-print-directory check-summary

check-steps: check-views \
  $(addprefix check-signoff-,$(CHECK_LEVELS)) \
  $(addprefix check-flow-,$(CHECK_LEVELS)) \
  $(addprefix check-floorplan-step-,$(CHECK_LEVELS)) \
  $(addprefix check-early-,$(CHECK_LEVELS)) \
  $(addprefix check-equiv-,$(CHECK_LEVELS))

check-flow-mmu_top: check-flow-link_bank check-flow-victim_select

# macro view without the placeholder internal power
$(MACRO_VIEW): signoff/macro_power_view.py
	@mkdir -p $(@D)
	python3 signoff/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

check-views:
	$(call run_step,views,2,rm -f $(MACRO_VIEW) && $(MAKE) --no-print-directory -j1 $(MACRO_VIEW))

# sign-off of sources, testbench, coverage and mutants
check-signoff-%: check-views
	$(call run_step,signoff-$*,$(CHECK_FUNCTION_MINUTES),signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CHECK_THREADS) --out $(SIGNOFF_OUT)/$*)

# flow at full size
check-flow-%:
	$(call run_step,flow-$*,$(CHECK_FLOW_MINUTES),$(MAKE) --no-print-directory -j1 THREADS=$(CHECK_THREADS) $(CHECK_FLOW_$*) && \
	  awk '"'"'$$3 == "worst" && $$4 < 0 { print "negative slack: " $$0; bad = 1 } END { exit bad }'"'"' build/$*/reports/final_figures.txt)

check-floorplan-step-%: check-flow-%
	$(call run_step,floorplan-$*,$(CHECK_FLOORPLAN_MINUTES),$(MAKE) --no-print-directory -j1 THREADS=$(CHECK_THREADS) check-floorplan-$*)

# constraints on the newest placed layout, else on the synthesized netlist
EARLY_INPUTS = $(foreach stage,final route cts place floorplan,build/$(1)/$(stage).def) build/$(1)/synth/$(1).v

check-early-%: check-views check-flow-%
	$(call run_step,early-$*,$(CHECK_EARLY_MINUTES),for file in $(call EARLY_INPUTS,$*) none; do test -e $$file && break; done; \
	  echo "early run on $$file"; signoff run signoff/$*.toml --early $$file -j $(CHECK_THREADS) --out $(SIGNOFF_OUT)/$*.early)

# last netlist against the RTL
check-equiv-%: check-flow-%
	$(call run_step,equiv-$*,$(CHECK_EQUIV_MINUTES),$(MAKE) --no-print-directory -j1 EQUIV_THREADS=$(CHECK_THREADS) EQUIV_WALL_S=1500 equiv-$*)

# A failed step passes the run only if signoff/pending or tb/pending lists its
# name as the key of a row. A listed step that passes fails, so that stale
# rows are removed, and so does a step that left no status.
CHECK_STEP_NAMES = views $(foreach step,signoff flow floorplan early equiv,$(addprefix $(step)-,$(CHECK_LEVELS)))

check-summary:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; waived=0; \
	for step in $(CHECK_STEP_NAMES); do \
	  status=none; minutes=0; \
	  test -e $(CHECK_DIR)/$$step.status && read status minutes < $(CHECK_DIR)/$$step.status; \
	  listed=$$(cat signoff/pending tb/pending 2>/dev/null | awk -v key="$$step" '$$1 == key' | head -1); \
	  if [ "$$status" = 0 ] && [ -z "$$listed" ]; then result=pass; passed=$$((passed + 1)); \
	  elif [ "$$status" = 0 ]; then result="FAIL (passes but is listed as pending)"; failed=$$((failed + 1)); \
	  elif [ "$$status" = none ]; then result="FAIL (did not run)"; failed=$$((failed + 1)); \
	  elif [ -n "$$listed" ]; then result="pending: $$(echo "$$listed" | cut -c1-100)"; waived=$$((waived + 1)); \
	  elif [ "$$status" = 124 ]; then result="FAIL (time limit)"; failed=$$((failed + 1)); \
	  else result="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
	  printf '%-28s %4s min  %s\n' "$$step" "$$minutes" "$$result"; \
	done; \
	echo "$$waived failed steps are listed as pending"; \
	echo "$$passed passed, $$failed failed" | tee $(CHECK_DIR)/summary.txt; \
	test $$failed = 0
