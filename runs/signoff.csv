name,figure,value
mudgee_rob,bench_cycles_per_block,31.9966
mudgee_rob,bench_samples_per_cycle,2
mudgee_rob,bench_workload_admitted_msps,119.836
mudgee_rob,bench_workload_output_msps,122.876
mudgee_rob,bench_workload_steady_from_ns,115279
mudgee_rob,bench_workload_steady_to_ns,365222
mudgee_rob,cell_area_um2,760129
mudgee_rob,core_area_um2,6.35922e+06
mudgee_rob,die_area_um2,6.46854e+06
mudgee_rob,excepted_endpoints,44308
mudgee_rob,exceptions,31
mudgee_rob,hold_slack_ns,-0.573897
mudgee_rob,max_delays_ns,132.307
mudgee_rob,period_ns,12.698
mudgee_rob,power_mw,162.153
mudgee_rob,setup_slack_ns,-2.31648
mudgee_rob,synth_cells,66982
mudgee_rob,timed_endpoints,47147
mudgee_rob,wire_length_um,3.84247e+06
