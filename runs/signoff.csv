name,figure,value
link_bank,bench_dequeue_latency_cycles,9
link_bank,bench_dequeue_rate,2
link_bank,bench_dequeued_cell_rate,1
link_bank,bench_enqueue_rate,2
link_bank,bench_free_list_enqueue_rate,2
link_bank,bench_one_bank_dequeue_rate,1.147
link_bank,bench_pushout_rate,0.266
link_bank,bench_stretch_dequeue_rate,2
link_bank,cell_area_um2,16268.6
link_bank,core_area_um2,27549
link_bank,die_area_um2,28275.4
link_bank,excepted_endpoints,0
link_bank,exceptions,2
link_bank,hold_slack_ns,0.010765
link_bank,period_ns,0.851
link_bank,power_mw,47.29
link_bank,setup_slack_ns,0.023607
link_bank,synth_cells,90687
link_bank,timed_endpoints,69022
link_bank,wire_length_um,877693
mmu_top,bench_dequeue_latency_cycles,9
mmu_top,bench_dequeue_rate,2
mmu_top,bench_dequeued_cell_rate,1
mmu_top,bench_enqueue_rate,2
mmu_top,bench_free_list_enqueue_rate,2
mmu_top,bench_one_bank_dequeue_rate,1.147
mmu_top,bench_pushout_rate,0.266
mmu_top,bench_stretch_dequeue_rate,2
mmu_top,cell_area_um2,5179.56
mmu_top,core_area_um2,210377
mmu_top,die_area_um2,214470
mmu_top,excepted_endpoints,8
mmu_top,exceptions,6
mmu_top,hold_slack_ns,0.008979
mmu_top,max_delays_ns,10.851
mmu_top,period_ns,0.851
mmu_top,power_mw,208.737
mmu_top,setup_slack_ns,0.015237
mmu_top,synth_cells,32618
mmu_top,timed_endpoints,20900
mmu_top,wire_length_um,432313
victim_select,bench_dequeue_latency_cycles,9
victim_select,bench_dequeue_rate,2
victim_select,bench_dequeued_cell_rate,1
victim_select,bench_enqueue_rate,2
victim_select,bench_free_list_enqueue_rate,2
victim_select,bench_one_bank_dequeue_rate,1.147
victim_select,bench_pushout_rate,0.266
victim_select,bench_stretch_dequeue_rate,2
victim_select,cell_area_um2,4399.08
victim_select,core_area_um2,6871.26
victim_select,die_area_um2,7236.35
victim_select,excepted_endpoints,0
victim_select,exceptions,2
victim_select,hold_slack_ns,0.007423
victim_select,period_ns,0.851
victim_select,power_mw,5.64595
victim_select,setup_slack_ns,0.032592
victim_select,synth_cells,28182
victim_select,timed_endpoints,17320
victim_select,wire_length_um,195824
