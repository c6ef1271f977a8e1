name,figure,value
fpi_slice,bench_batch_cycles,76
fpi_slice,bench_batch_end_ns,1922.5
fpi_slice,bench_batch_start_ns,1846.5
fpi_slice,bench_hit_latency,12
fpi_slice,cell_area_um2,3603.61
fpi_slice,core_area_um2,14217.2
fpi_slice,die_area_um2,14273
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,2
fpi_slice,hold_slack_ns,0.008727
fpi_slice,period_ns,1
fpi_slice,power_mw,52.8538
fpi_slice,setup_slack_ns,0.04347
fpi_slice,synth_cells,19770
fpi_slice,timed_endpoints,24522
fpi_slice,wire_length_um,232474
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
fpi_slice_eco,cell_area_um2,3609.85
fpi_slice_eco,core_area_um2,14217.2
fpi_slice_eco,die_area_um2,14273
fpi_slice_eco,excepted_endpoints,0
fpi_slice_eco,exceptions,2
fpi_slice_eco,hold_slack_ns,0.008922
fpi_slice_eco,period_ns,1
fpi_slice_eco,power_mw,52.8893
fpi_slice_eco,setup_slack_ns,0.034562
fpi_slice_eco,synth_cells,19785
fpi_slice_eco,timed_endpoints,24526
fpi_slice_eco,wire_length_um,233184
fpi_top,bench_batch_cycles,76
fpi_top,bench_batch_end_ns,1922.5
fpi_top,bench_batch_start_ns,1846.5
fpi_top,bench_hit_latency,12
fpi_top,cell_area_um2,12351.6
fpi_top,core_area_um2,160553
fpi_top,die_area_um2,160553
fpi_top,excepted_endpoints,746
fpi_top,exceptions,14
fpi_top,hold_slack_ns,0.007907
fpi_top,max_delays_ns,1
fpi_top,period_ns,1
fpi_top,power_mw,332.607
fpi_top,setup_slack_ns,0.00924
fpi_top,synth_cells,50742
fpi_top,timed_endpoints,61974
fpi_top,wire_length_um,1.50523e+06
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
fpi_top_eco,cell_area_um2,12351.6
fpi_top_eco,core_area_um2,160553
fpi_top_eco,die_area_um2,160553
fpi_top_eco,excepted_endpoints,746
fpi_top_eco,exceptions,14
fpi_top_eco,hold_slack_ns,0.007907
fpi_top_eco,max_delays_ns,1
fpi_top_eco,period_ns,1
fpi_top_eco,power_mw,332.749
fpi_top_eco,setup_slack_ns,0.00924
fpi_top_eco,synth_cells,50742
fpi_top_eco,timed_endpoints,61974
fpi_top_eco,wire_length_um,1.50523e+06
