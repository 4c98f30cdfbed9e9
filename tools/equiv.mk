EQUIV_WORK ?= build/signoff_work/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# sources and clocks by level
EQUIV_RTL_link_bank = rtl/pkg/mmu_pkg.sv rtl/common/clock_gate.sv rtl/common/link_ram.sv $(sort $(wildcard rtl/bank/*.sv))
EQUIV_RTL_victim_select = rtl/pkg/mmu_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/select/*.sv))
EQUIV_RTL_mmu_top = rtl/pkg/mmu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/bank/link_bank.sv rtl/select/victim_select.sv \
  $(sort $(wildcard rtl/top/*.sv))
EQUIV_CLOCKS_link_bank = clk
EQUIV_CLOCKS_victim_select = clk
EQUIV_CLOCKS_mmu_top = clk aclk
EQUIV_BOXES_mmu_top = link_bank victim_select

# Both designs start from a reset held for some ticks, so that registers in
# other codes can be paired. At the top the resets pass two synchronizer
# stages and a register before they reach the partitions, and with two clocks
# a tick is counted only once each clock has ticked.
EQUIV_RESET_link_bank = {rst_n: 0}
EQUIV_RESET_victim_select = {rst_n: 0}
EQUIV_RESET_mmu_top = {rst_n: 0, aresetn: 0}
EQUIV_RESET_CYCLES_link_bank = 2
EQUIV_RESET_CYCLES_victim_select = 2
EQUIV_RESET_CYCLES_mmu_top = 6

# the newest netlist that the flow has written for a level, unless EQUIV_NETLIST names one
EQUIV_STAGES = final route cts place floorplan
equiv_netlist = $(or $(EQUIV_NETLIST),$(firstword $(wildcard $(foreach stage,$(EQUIV_STAGES),build/$(1)/$(stage).v) build/$(1)/synth.v build/$(1)/synth/$(1).v)))

# Hints come from the flow's synthesis where it kept its stages. Otherwise
# the same synthesis runs again with the stages kept, which gives the same
# netlist byte for byte, into the job's own folder.
equiv_hints = $(or $(wildcard build/$(1)/synth/hints),$(EQUIV_WORK)/$(1)/synth/hints)
EQUIV_FLOW = $(MAKE) --no-print-directory -f flow/common/stages.mk BUILD=build THREADS=$(EQUIV_THREADS)

quote_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
space := $(subst ,, )
comma := ,

# The scan outputs are taken off both designs, since the reference has no
# chains, and scan_en is held low. With two clocks the pulse guards must be
# off, so aclk crossings rest on the sign-off crossings check. An x in the
# RTL, which the findings of the reference name, may take any value.
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call quote_list,$(EQUIV_LIBS))
mode: replace
coarse_cells: true
clock: $(call quote_list,$(EQUIV_CLOCKS_$(1)))
constants: {scan_en: 0}
reset: $(EQUIV_RESET_$(1))
reset_cycles: $(EQUIV_RESET_CYCLES_$(1))
$(if $(word 2,$(EQUIV_CLOCKS_$(1))),control_rule: off)
$(if $(word 2,$(EQUIV_CLOCKS_$(1))),settle_on: each_clock)
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
endef

.PHONY: equiv

equiv: equiv-link_bank equiv-victim_select equiv-mmu_top

equiv-%: export EQUIV_JOB = $(call equiv_job,$*)
equiv-%:
	@test -n "$(call equiv_netlist,$*)" || { echo "equivalence $*: no netlist under build/$*"; exit 1; }
	rm -rf $(EQUIV_WORK)/$*
	mkdir -p $(EQUIV_WORK)/$*/in
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) \
	  --remove-port scan_out --findings $(EQUIV_WORK)/$*/in/findings.txt -o $(EQUIV_WORK)/$*/in/ref.v \
	  $(EQUIV_RTL_$*) > $(EQUIV_WORK)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_WORK)/$*/ref.log; exit 1; }
	test -d build/$*/synth/hints || $(EQUIV_FLOW) LEVEL=$* SYNTH_DIR=$(EQUIV_WORK)/$*/synth \
	  SYNTH_SCRIPT=tools/equiv_synth.tcl EQUIV_FLOW_SYNTH_SCRIPT=tools/synth.tcl EQUIV_HINTS=$(EQUIV_WORK)/$*/synth/hints \
	  $(EQUIV_WORK)/$*/synth/$*.v > $(EQUIV_WORK)/$*/synth.log 2>&1 || { tail -20 $(EQUIV_WORK)/$*/synth.log; exit 1; }
	@test -d build/$*/synth/hints || cmp -s $(EQUIV_WORK)/$*/synth/$*.v build/$*/synth/$*.v || \
	  echo "note: the hints come from a netlist unlike build/$*/synth/$*.v"
	python3 tools/equiv_netlist.py --top $* --remove-port scan_out $(call equiv_netlist,$*) $(EQUIV_WORK)/$*/in/net.v
	printf '%s\n' "$$EQUIV_JOB" | grep -v '^$$' > $(EQUIV_WORK)/$*/job.yaml
	echo "hints: ['$$(realpath $(call equiv_hints,$*))']" >> $(EQUIV_WORK)/$*/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_WORK)/$*/in/findings.txt; then \
	  echo 'golden_x: dont_care' >> $(EQUIV_WORK)/$*/job.yaml; \
	else \
	  echo 'golden_x: free' >> $(EQUIV_WORK)/$*/job.yaml; \
	fi
	@echo "equivalence $*: $(call equiv_netlist,$*) against its RTL"
	@for file in $(EQUIV_RTL_$*); do test $$file -nt $(call equiv_netlist,$*) && echo "note: $$file is newer than the netlist"; done; true
	cd $$(realpath $(EQUIV_WORK)/$*) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict:\|diagnosis:' eqcheck.out || tail -5 eqcheck.out; exit $$status
