name,figure,value
ashland_qm,bench_chain_dequeue_cells_per_cycle,1
ashland_qm,bench_cycles,9622
ashland_qm,bench_dequeue_cells_per_cycle,1
ashland_qm,bench_enqueue_cells_per_cycle,1
ashland_qm,bench_hot_port_cells_per_cycle,1
ashland_qm,bench_idle_dequeue_latency_cycles,5
ashland_qm,bench_max_continuing_wait_cycles,8
ashland_qm,bench_random_enqueue_cells_per_cycle,0.941
ashland_qm,bench_streaming_ready_low_run_cycles,38
ashland_qm,cell_area_um2,10655.7
ashland_qm,core_area_um2,25163
ashland_qm,die_area_um2,141344
ashland_qm,excepted_endpoints,24544
ashland_qm,exceptions,25
ashland_qm,hold_slack_ns,0.009081
ashland_qm,max_delays_ns,31.176
ashland_qm,period_ns,1.176
ashland_qm,power_mw,357.872
ashland_qm,setup_slack_ns,0
ashland_qm,synth_cells,43915
ashland_qm,timed_endpoints,141938
ashland_qm,wire_length_um,941966
ashland_qm-eco,bench_chain_dequeue_cells_per_cycle,1
ashland_qm-eco,bench_cycles,9605
ashland_qm-eco,bench_dequeue_cells_per_cycle,1
ashland_qm-eco,bench_enqueue_cells_per_cycle,1
ashland_qm-eco,bench_hot_port_cells_per_cycle,1
ashland_qm-eco,bench_idle_dequeue_latency_cycles,5
ashland_qm-eco,bench_max_continuing_wait_cycles,8
ashland_qm-eco,bench_random_enqueue_cells_per_cycle,0.9377
ashland_qm-eco,cell_area_um2,10177.5
ashland_qm-eco,core_area_um2,25163
ashland_qm-eco,die_area_um2,141344
ashland_qm-eco,excepted_endpoints,23178
ashland_qm-eco,exceptions,24
ashland_qm-eco,hold_slack_ns,0.000942
ashland_qm-eco,max_delays_ns,31.176
ashland_qm-eco,period_ns,1.176
ashland_qm-eco,power_mw,356.544
ashland_qm-eco,setup_slack_ns,0
ashland_qm-eco,synth_cells,44253
ashland_qm-eco,timed_endpoints,146774
ashland_qm-eco,wire_length_um,955703
qm_slice,bench_chain_dequeue_cells_per_cycle,1
qm_slice,bench_cycles,9622
qm_slice,bench_dequeue_cells_per_cycle,1
qm_slice,bench_enqueue_cells_per_cycle,1
qm_slice,bench_hot_port_cells_per_cycle,1
qm_slice,bench_idle_dequeue_latency_cycles,5
qm_slice,bench_max_continuing_wait_cycles,8
qm_slice,bench_random_enqueue_cells_per_cycle,0.941
qm_slice,bench_streaming_ready_low_run_cycles,38
qm_slice,cell_area_um2,4326.22
qm_slice,core_area_um2,8447.94
qm_slice,die_area_um2,12745.3
qm_slice,excepted_endpoints,6306
qm_slice,exceptions,12
qm_slice,hold_slack_ns,0.012127
qm_slice,max_delays_ns,21.792
qm_slice,period_ns,1.176
qm_slice,power_mw,42.3806
qm_slice,setup_slack_ns,0.002946
qm_slice,synth_cells,23606
qm_slice,timed_endpoints,57177
qm_slice,wire_length_um,207686
qm_slice-eco,bench_chain_dequeue_cells_per_cycle,1
qm_slice-eco,bench_cycles,9605
qm_slice-eco,bench_dequeue_cells_per_cycle,1
qm_slice-eco,bench_enqueue_cells_per_cycle,1
qm_slice-eco,bench_hot_port_cells_per_cycle,1
qm_slice-eco,bench_idle_dequeue_latency_cycles,5
qm_slice-eco,bench_max_continuing_wait_cycles,8
qm_slice-eco,bench_random_enqueue_cells_per_cycle,0.9377
qm_slice-eco,cell_area_um2,4148.91
qm_slice-eco,core_area_um2,8243.53
qm_slice-eco,die_area_um2,12745.3
qm_slice-eco,excepted_endpoints,6306
qm_slice-eco,exceptions,12
qm_slice-eco,hold_slack_ns,0.011322
qm_slice-eco,max_delays_ns,21.792
qm_slice-eco,period_ns,1.176
qm_slice-eco,power_mw,42.2073
qm_slice-eco,setup_slack_ns,0.001622
qm_slice-eco,synth_cells,22331
qm_slice-eco,timed_endpoints,55757
qm_slice-eco,wire_length_um,195864
