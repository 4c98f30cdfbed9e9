rtl/pkg/mmu_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/common/clock_gate.sv
rtl/select/occupancy_counters.sv
rtl/select/class_threshold.sv
rtl/select/packet_state.sv
rtl/select/first_set.sv
rtl/select/packet_view.sv
rtl/select/packet_update.sv
rtl/select/admission_lane.sv
rtl/select/admission.sv
rtl/select/excess_tree.sv
rtl/select/pushout_sequencer.sv
rtl/select/victim_select.sv
tests/unit/victim_select_tb.sv
