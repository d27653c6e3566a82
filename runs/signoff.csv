name,figure,value
fogbank,bench_columns_per_cycle,1
fogbank,bench_cycles,13096
fogbank,bench_fifo_peak,55
fogbank,bench_latency_cycles,11
fogbank,cell_area_um2,628064
fogbank,core_area_um2,4.18952e+06
fogbank,die_area_um2,7.42086e+06
fogbank,excepted_endpoints,2684
fogbank,exceptions,54
fogbank,hold_slack_ns,0.053644
fogbank,max_delays_ns,169.766
fogbank,multicycles,2
fogbank,period_ns,9.76562
fogbank,power_mw,77.5985
fogbank,setup_slack_ns,0.075403
fogbank,synth_cells,31257
fogbank,timed_endpoints,29946
fogbank,wire_length_um,2.79559e+06
