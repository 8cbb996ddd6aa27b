name,figure,value
glasseye_ldc,bench_pixels_per_cycle,1
glasseye_ldc,bench_point_latency_cycles,6
glasseye_ldc,cell_area_um2,576769
glasseye_ldc,core_area_um2,2.55712e+06
glasseye_ldc,die_area_um2,2.62606e+06
glasseye_ldc,excepted_endpoints,390
glasseye_ldc,exceptions,16
glasseye_ldc,hold_slack_ns,0.070532
glasseye_ldc,max_delays_ns,8.7
glasseye_ldc,period_ns,8.7
glasseye_ldc,power_mw,35.3706
glasseye_ldc,setup_slack_ns,0.688796
glasseye_ldc,synth_cells,28090
glasseye_ldc,timed_endpoints,40396
glasseye_ldc,wire_length_um,1.87211e+06
