BUILD ?= build
SCAN_SIMULATOR ?= poppy
SCAN_SIM_THREADS ?= 2
SCAN_BUILD ?= $(BUILD)/scan_sim
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_OUT ?= $(SCAN_BUILD)/$(LEVEL)
XCHECK_OUT ?= $(SCAN_BUILD)/xcheck

.PHONY: scan-shift xcheck

# shift through every chain of a placed level; SCAN_NETLIST=LEVEL=FILE swaps in
# another netlist of a level, for the top or for a partition under it
scan-shift:
	@test -n "$(LEVEL)" || { echo "scan-shift needs LEVEL=link_bank, victim_select or mmu_top"; exit 2; }
	@mkdir -p $(SCAN_OUT)
	python3 tests/scan/scan_bench.py --level $(LEVEL) --build $(BUILD) --out $(SCAN_OUT) \
	  --kit $(SCAN_KIT_MODELS) $(addprefix --netlist ,$(SCAN_NETLIST))
	$(SCAN_SIMULATOR) sim -f $(SCAN_OUT)/files.f tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  -nospecify --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) --cache $(SCAN_OUT)/cache --seed 1 \
	  > $(SCAN_OUT)/sim.log 2>&1; status=$$?; grep -v '^ *$$' $(SCAN_OUT)/sim.log | tail -40; exit $$status

# each level's RTL in four states from reset; XCHECK_REPLACE=rtl/FILE=COPY runs a changed copy of one file
XCHECK_LEVELS = link_bank victim_select mmu_top
XCHECK_RTL_link_bank = rtl/pkg/mmu_pkg.sv rtl/common/clock_gate.sv rtl/common/link_ram.sv \
  $(sort $(wildcard rtl/bank/*.sv)) models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv
XCHECK_RTL_victim_select = rtl/pkg/mmu_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/select/*.sv)) \
  models/ICGx1_ASAP7_75t_R.sv
XCHECK_RTL_mmu_top = rtl/pkg/mmu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/select/*.sv)) $(sort $(wildcard rtl/top/*.sv)) models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv
XCHECK_TOP_link_bank = xcheck_link_bank_tb
XCHECK_TOP_victim_select = xcheck_victim_select_tb
XCHECK_TOP_mmu_top = xcheck_tb
xcheck_source = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(XCHECK_REPLACE))),$(1))

.PHONY: xcheck-all $(addprefix xcheck-,$(XCHECK_LEVELS))

# xcheck alone runs the top
xcheck: xcheck-mmu_top

xcheck-all: $(addprefix xcheck-,$(XCHECK_LEVELS))

$(addprefix xcheck-,$(XCHECK_LEVELS)): xcheck-%:
	@mkdir -p $(XCHECK_OUT)/$*
	$(SCAN_SIMULATOR) sim $(foreach file,$(XCHECK_RTL_$*),$(call xcheck_source,$(file))) tests/xcheck/$(XCHECK_TOP_$*).sv \
	  --top $(XCHECK_TOP_$*) --threads $(SCAN_SIM_THREADS) --cache $(XCHECK_OUT)/$*/cache --seed 1 \
	  > $(XCHECK_OUT)/$*/sim.log 2>&1; status=$$?; grep -v '^ *$$' $(XCHECK_OUT)/$*/sim.log | tail -40; exit $$status
