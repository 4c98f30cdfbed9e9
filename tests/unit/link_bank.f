rtl/pkg/mmu_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeregfile_128x64.sv
rtl/common/clock_gate.sv
rtl/common/link_ram.sv
rtl/bank/sublist_table.sv
rtl/bank/free_list.sv
rtl/bank/refill_buffer.sv
rtl/bank/link_scheduler.sv
rtl/bank/list_walker.sv
rtl/bank/link_bank.sv
tests/unit/link_bank_tb.sv
