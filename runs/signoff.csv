name,figure,value
mudgee_rob,bench_cycles_per_block,32.0484
mudgee_rob,bench_samples_per_cycle,1
mudgee_rob,bench_workload_admitted_msps,59.834
mudgee_rob,bench_workload_output_msps,61.441
mudgee_rob,bench_workload_steady_from_ns,167456
mudgee_rob,bench_workload_steady_to_ns,665902
mudgee_rob,cell_area_um2,610723
mudgee_rob,core_area_um2,6.12913e+06
mudgee_rob,die_area_um2,6.23647e+06
mudgee_rob,excepted_endpoints,38660
mudgee_rob,exceptions,39
mudgee_rob,hold_slack_ns,0.050393
mudgee_rob,max_delays_ns,361.407
mudgee_rob,period_ns,12.698
mudgee_rob,power_mw,133.096
mudgee_rob,setup_slack_ns,0.411947
mudgee_rob,synth_cells,49728
mudgee_rob,timed_endpoints,39924
mudgee_rob,wire_length_um,3.21029e+06
mudgee_rob_lanes2,bench_cycles_per_block,31.9981
mudgee_rob_lanes2,bench_samples_per_cycle,2.0001
mudgee_rob_lanes2,bench_workload_admitted_msps,119.84
mudgee_rob_lanes2,bench_workload_output_msps,122.881
mudgee_rob_lanes2,bench_workload_steady_from_ns,115368
mudgee_rob_lanes2,bench_workload_steady_to_ns,365302
mudgee_rob_lanes2,cell_area_um2,830449
mudgee_rob_lanes2,core_area_um2,6.39692e+06
mudgee_rob_lanes2,die_area_um2,6.50657e+06
mudgee_rob_lanes2,excepted_endpoints,47650
mudgee_rob_lanes2,exceptions,39
mudgee_rob_lanes2,hold_slack_ns,0.034249
mudgee_rob_lanes2,max_delays_ns,361.407
mudgee_rob_lanes2,period_ns,12.698
mudgee_rob_lanes2,power_mw,158.71
mudgee_rob_lanes2,setup_slack_ns,0.412725
mudgee_rob_lanes2,synth_cells,70680
mudgee_rob_lanes2,timed_endpoints,48354
mudgee_rob_lanes2,wire_length_um,4.07917e+06
