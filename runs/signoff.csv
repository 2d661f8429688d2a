name,figure,value
quadrant,bench_bridge_latency_cycles,4
quadrant,bench_stop_addr_flits_per_cycle,0.431
quadrant,bench_stop_data_gbytes_per_s,38.35
quadrant,cell_area_um2,8804.13
quadrant,core_area_um2,97165.8
quadrant,die_area_um2,99151
quadrant,excepted_endpoints,52
quadrant,exceptions,8
quadrant,hold_slack_ns,-0.036695
quadrant,max_delays_ns,7.418
quadrant,period_ns,0.833
quadrant,power_mw,568.059
quadrant,setup_slack_ns,-0.063851
quadrant,synth_cells,37001
quadrant,timed_endpoints,80372
quadrant,wire_length_um,760111
ring_stop,bench_bridge_latency_cycles,4
ring_stop,bench_stop_addr_flits_per_cycle,0.431
ring_stop,bench_stop_data_gbytes_per_s,38.35
ring_stop,cell_area_um2,5603.11
ring_stop,core_area_um2,14896.7
ring_stop,die_area_um2,15431.1
ring_stop,excepted_endpoints,8
ring_stop,exceptions,2
ring_stop,hold_slack_ns,0.005114
ring_stop,period_ns,0.833
ring_stop,power_mw,111.247
ring_stop,setup_slack_ns,0.003853
ring_stop,synth_cells,27621
ring_stop,timed_endpoints,48870
ring_stop,wire_length_um,463193
