name,figure,value
ashland_qm,bench_chain_dequeue_cells_per_cycle,1
ashland_qm,bench_cycles,9605
ashland_qm,bench_dequeue_cells_per_cycle,1
ashland_qm,bench_enqueue_cells_per_cycle,1
ashland_qm,bench_hot_port_cells_per_cycle,1
ashland_qm,bench_idle_dequeue_latency_cycles,5
ashland_qm,bench_max_continuing_wait_cycles,8
ashland_qm,bench_random_enqueue_cells_per_cycle,0.9377
ashland_qm,cell_area_um2,10806.8
ashland_qm,core_area_um2,22875.4
ashland_qm,die_area_um2,141344
ashland_qm,excepted_endpoints,24038
ashland_qm,exceptions,24
ashland_qm,hold_slack_ns,0.01407
ashland_qm,max_delays_ns,31.176
ashland_qm,period_ns,1.176
ashland_qm,power_mw,411.115
ashland_qm,setup_slack_ns,0
ashland_qm,synth_cells,60377
ashland_qm,timed_endpoints,136830
ashland_qm,wire_length_um,947427
qm_slice,bench_chain_dequeue_cells_per_cycle,1
qm_slice,bench_cycles,9605
qm_slice,bench_dequeue_cells_per_cycle,1
qm_slice,bench_enqueue_cells_per_cycle,1
qm_slice,bench_hot_port_cells_per_cycle,1
qm_slice,bench_idle_dequeue_latency_cycles,5
qm_slice,bench_max_continuing_wait_cycles,8
qm_slice,bench_random_enqueue_cells_per_cycle,0.9377
qm_slice,cell_area_um2,4310.26
qm_slice,core_area_um2,8397.64
qm_slice,die_area_um2,13005.4
qm_slice,excepted_endpoints,4148
qm_slice,exceptions,11
qm_slice,hold_slack_ns,0.006114
qm_slice,max_delays_ns,11.176
qm_slice,period_ns,1.176
qm_slice,power_mw,48.1347
qm_slice,setup_slack_ns,0.016633
qm_slice,synth_cells,25947
qm_slice,timed_endpoints,54402
qm_slice,wire_length_um,199259
