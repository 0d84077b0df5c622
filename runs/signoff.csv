name,figure,value
glassfish_ft,bench_bank_writes_reclaims,600
glassfish_ft,bench_delete_churn_back_to_back_mpps,595.24
glassfish_ft,bench_delete_churn_with_hits_mpps,595.24
glassfish_ft,bench_latency_cycles,14
glassfish_ft,bench_lookup_mpps,595.24
glassfish_ft,bench_workload_end_ns,38834
glassfish_ft,bench_workload_start_ns,10243.4
glassfish_ft,cell_area_um2,14220.3
glassfish_ft,core_area_um2,86085.9
glassfish_ft,die_area_um2,87363.4
glassfish_ft,excepted_endpoints,570
glassfish_ft,exceptions,12
glassfish_ft,hold_slack_ns,-0.010331
glassfish_ft,max_delays_ns,0.84
glassfish_ft,period_ns,0.84
glassfish_ft,power_mw,186.927
glassfish_ft,setup_slack_ns,-0.058216
glassfish_ft,synth_cells,84765
glassfish_ft,timed_endpoints,86616
glassfish_ft,wire_length_um,1.01724e+06
