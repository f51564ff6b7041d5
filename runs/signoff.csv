name,figure,value
biarritz_seq,bench_buffer_read_cycles,5
biarritz_seq,bench_cycles,23462
biarritz_seq,bench_ingress_mbps,7485
biarritz_seq,bench_latency_cycles,35
biarritz_seq,bench_small_chunk_mbps,4692
biarritz_seq,bench_sustained_from_ns,24821
biarritz_seq,bench_sustained_to_ns,195060
biarritz_seq,cell_area_um2,1.25608e+06
biarritz_seq,core_area_um2,3.8658e+06
biarritz_seq,die_area_um2,3.95402e+06
biarritz_seq,excepted_endpoints,17064
biarritz_seq,exceptions,6
biarritz_seq,hold_slack_ns,0.030203
biarritz_seq,max_delays_ns,8.55
biarritz_seq,period_ns,8.55
biarritz_seq,power_mw,65.2228
biarritz_seq,setup_slack_ns,0.164215
biarritz_seq,synth_cells,52956
biarritz_seq,timed_endpoints,67180
biarritz_seq,wire_length_um,4.61179e+06
