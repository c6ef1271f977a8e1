name,figure,value
fpi_slice,bench_batch_cycles,76
fpi_slice,bench_batch_end_ns,1924.5
fpi_slice,bench_batch_start_ns,1848.5
fpi_slice,bench_hit_latency,12
fpi_slice,cell_area_um2,3601.3
fpi_slice,core_area_um2,14276.7
fpi_slice,die_area_um2,14332.7
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,2
fpi_slice,hold_slack_ns,0.008727
fpi_slice,period_ns,1
fpi_slice,power_mw,52.8742
fpi_slice,setup_slack_ns,0.04347
fpi_slice,synth_cells,19802
fpi_slice,timed_endpoints,24594
fpi_slice,wire_length_um,229679
fpi_top,bench_batch_cycles,76
fpi_top,bench_batch_end_ns,1924.5
fpi_top,bench_batch_start_ns,1848.5
fpi_top,bench_hit_latency,12
fpi_top,cell_area_um2,11687
fpi_top,core_area_um2,161075
fpi_top,die_area_um2,161075
fpi_top,excepted_endpoints,746
fpi_top,exceptions,14
fpi_top,hold_slack_ns,0.006572
fpi_top,max_delays_ns,1
fpi_top,period_ns,1
fpi_top,power_mw,331.405
fpi_top,setup_slack_ns,0.057854
fpi_top,synth_cells,50408
fpi_top,timed_endpoints,61574
fpi_top,wire_length_um,1.37091e+06
