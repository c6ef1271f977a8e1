name,figure,value
fpi_slice,bench_batch_cycles,76
fpi_slice,bench_batch_end_ns,1922.5
fpi_slice,bench_batch_start_ns,1846.5
fpi_slice,bench_hit_latency,12
fpi_slice,cell_area_um2,3610.26
fpi_slice,core_area_um2,14217.2
fpi_slice,die_area_um2,14273
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,2
fpi_slice,hold_slack_ns,0.010774
fpi_slice,period_ns,1
fpi_slice,power_mw,52.8182
fpi_slice,setup_slack_ns,0.047937
fpi_slice,synth_cells,19797
fpi_slice,timed_endpoints,24522
fpi_slice,wire_length_um,233669
fpi_slice_eco,bench_batch_cycles,76
fpi_slice_eco,bench_batch_cycles_blocks,159
fpi_slice_eco,bench_batch_cycles_interleaved,77
fpi_slice_eco,bench_batch_cycles_pairs,76
fpi_slice_eco,bench_batch_end_ns,1922.5
fpi_slice_eco,bench_batch_start_ns,1846.5
fpi_slice_eco,bench_hit_latency,12
fpi_slice_eco,bench_hit_latency_blocks,19
fpi_slice_eco,bench_hit_latency_interleaved,13
fpi_slice_eco,bench_hit_latency_pairs,12
fpi_slice_eco,cell_area_um2,3616.98
fpi_slice_eco,core_area_um2,14217.2
fpi_slice_eco,die_area_um2,14273
fpi_slice_eco,excepted_endpoints,0
fpi_slice_eco,exceptions,2
fpi_slice_eco,hold_slack_ns,0.010819
fpi_slice_eco,period_ns,1
fpi_slice_eco,power_mw,52.854
fpi_slice_eco,setup_slack_ns,0.041186
fpi_slice_eco,synth_cells,19823
fpi_slice_eco,timed_endpoints,24526
fpi_slice_eco,wire_length_um,234448
fpi_top,bench_batch_cycles,76
fpi_top,bench_batch_end_ns,1922.5
fpi_top,bench_batch_start_ns,1846.5
fpi_top,bench_hit_latency,12
fpi_top,cell_area_um2,11839.5
fpi_top,core_area_um2,160553
fpi_top,die_area_um2,160553
fpi_top,excepted_endpoints,746
fpi_top,exceptions,14
fpi_top,hold_slack_ns,0.008592
fpi_top,max_delays_ns,1
fpi_top,period_ns,1
fpi_top,power_mw,331.72
fpi_top,setup_slack_ns,0.037949
fpi_top,synth_cells,50734
fpi_top,timed_endpoints,61974
fpi_top,wire_length_um,1.44134e+06
fpi_top_eco,bench_batch_cycles,76
fpi_top_eco,bench_batch_cycles_blocks,159
fpi_top_eco,bench_batch_cycles_interleaved,77
fpi_top_eco,bench_batch_cycles_pairs,76
fpi_top_eco,bench_batch_end_ns,1922.5
fpi_top_eco,bench_batch_start_ns,1846.5
fpi_top_eco,bench_hit_latency,12
fpi_top_eco,bench_hit_latency_blocks,19
fpi_top_eco,bench_hit_latency_interleaved,13
fpi_top_eco,bench_hit_latency_pairs,12
fpi_top_eco,cell_area_um2,11839.5
fpi_top_eco,core_area_um2,160553
fpi_top_eco,die_area_um2,160553
fpi_top_eco,excepted_endpoints,746
fpi_top_eco,exceptions,14
fpi_top_eco,hold_slack_ns,0.008592
fpi_top_eco,max_delays_ns,1
fpi_top_eco,period_ns,1
fpi_top_eco,power_mw,331.864
fpi_top_eco,setup_slack_ns,0.037949
fpi_top_eco,synth_cells,50734
fpi_top_eco,timed_endpoints,61974
fpi_top_eco,wire_length_um,1.44134e+06
