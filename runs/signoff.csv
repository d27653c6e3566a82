name,figure,value
fogbank,bench_columns_per_cycle,1
fogbank,bench_cycles,13096
fogbank,bench_fifo_peak,55
fogbank,bench_latency_cycles,11
fogbank,cell_area_um2,631908
fogbank,core_area_um2,4.18952e+06
fogbank,die_area_um2,7.42086e+06
fogbank,excepted_endpoints,2916
fogbank,exceptions,54
fogbank,hold_slack_ns,0.011846
fogbank,max_delays_ns,169.766
fogbank,multicycles,2
fogbank,period_ns,9.76562
fogbank,power_mw,77.4903
fogbank,setup_slack_ns,0.016618
fogbank,synth_cells,31328
fogbank,timed_endpoints,29948
fogbank,wire_length_um,2.79906e+06
