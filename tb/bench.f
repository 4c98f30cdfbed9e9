rtl/pkg/mmu_pkg.sv
rtl/common/clock_gate.sv
rtl/common/link_ram.sv
rtl/common/reset_sync.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeregfile_128x64.sv
rtl/bank/free_list.sv
rtl/bank/link_bank.sv
rtl/bank/link_scheduler.sv
rtl/bank/list_walker.sv
rtl/bank/refill_buffer.sv
rtl/bank/sublist_table.sv
rtl/select/admission.sv
rtl/select/admission_lane.sv
rtl/select/class_threshold.sv
rtl/select/excess_tree.sv
rtl/select/first_set.sv
rtl/select/occupancy_counters.sv
rtl/select/packet_state.sv
rtl/select/packet_update.sv
rtl/select/packet_view.sv
rtl/select/pushout_sequencer.sv
rtl/select/victim_select.sv
rtl/top/axi_register_file.sv
rtl/top/bank_crossbar.sv
rtl/top/dequeue_front.sv
rtl/top/enqueue_front.sv
rtl/top/event_counters.sv
rtl/top/mmu_top.sv
rtl/top/queue_table.sv
tb/mmu_tb_pkg.sv
tb/mmu_tb.sv
