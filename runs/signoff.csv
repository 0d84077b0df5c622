name,figure,value
glassfish_ft,bench_latency_cycles,14
glassfish_ft,bench_lookup_mpps,595.2
glassfish_ft,bench_workload_end_ns,38834
glassfish_ft,bench_workload_start_ns,10243.4
glassfish_ft,cell_area_um2,13850.8
glassfish_ft,core_area_um2,86085.9
glassfish_ft,die_area_um2,87363.4
glassfish_ft,excepted_endpoints,486
glassfish_ft,exceptions,12
glassfish_ft,hold_slack_ns,-0.010703
glassfish_ft,max_delays_ns,0.84
glassfish_ft,period_ns,0.84
glassfish_ft,power_mw,184.677
glassfish_ft,setup_slack_ns,-0.078206
glassfish_ft,synth_cells,81538
glassfish_ft,timed_endpoints,84186
glassfish_ft,wire_length_um,1.01182e+06
