rtl/pkg/mmu_pkg.sv
rtl/common/clock_gate.sv
rtl/common/link_ram.sv
rtl/common/reset_sync.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeregfile_128x64.sv
-y rtl/bank
-y rtl/select
+libext+.sv
rtl/bank/link_bank.sv
rtl/select/victim_select.sv
rtl/top/enqueue_front.sv
rtl/top/dequeue_front.sv
rtl/top/queue_table.sv
rtl/top/bank_crossbar.sv
rtl/top/event_counters.sv
rtl/top/axi_register_file.sv
rtl/top/mmu_top.sv
tests/unit/mmu_top_smoke_tb.sv
