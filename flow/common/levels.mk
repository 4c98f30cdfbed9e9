PACKAGE_FILES = rtl/pkg/mmu_pkg.sv
WRAPPER_FILES = rtl/common/link_ram.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv

link_bank_VERILOG_FILES = $(PACKAGE_FILES) $(sort $(wildcard rtl/bank/*.sv)) $(WRAPPER_FILES)
victim_select_VERILOG_FILES = $(PACKAGE_FILES) $(sort $(wildcard rtl/select/*.sv)) $(WRAPPER_FILES)

# the partitions are black boxes at the top, timed by their abstracts once these exist
mmu_top_VERILOG_FILES = $(PACKAGE_FILES) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/bank/link_bank.sv rtl/select/victim_select.sv $(WRAPPER_FILES)
mmu_top_SYNTH_BLACKBOXES = link_bank victim_select
mmu_top_EXTRA_LIB_FILES = $(wildcard $(BUILD)/link_bank/abstract/link_bank_slow.lib \
  $(BUILD)/victim_select/abstract/victim_select_slow.lib)
