name,figure,value
qm_slice,bench_chain_dequeue_cells_per_cycle,1
qm_slice,bench_cycles,9605
qm_slice,bench_dequeue_cells_per_cycle,1
qm_slice,bench_enqueue_cells_per_cycle,1
qm_slice,bench_hot_port_cells_per_cycle,1
qm_slice,bench_idle_dequeue_latency_cycles,5
qm_slice,bench_max_continuing_wait_cycles,8
qm_slice,bench_random_enqueue_cells_per_cycle,0.9377
qm_slice,cell_area_um2,4207.82
qm_slice,core_area_um2,8397.64
qm_slice,die_area_um2,13005.4
qm_slice,excepted_endpoints,4148
qm_slice,exceptions,11
qm_slice,hold_slack_ns,0.003136
qm_slice,max_delays_ns,11.176
qm_slice,period_ns,1.176
qm_slice,power_mw,47.8974
qm_slice,setup_slack_ns,0.017372
qm_slice,synth_cells,25008
qm_slice,timed_endpoints,53250
qm_slice,wire_length_um,195735
