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
glasseye_ldc_fill_disable,bench_pixels_per_cycle,1
glasseye_ldc_fill_disable,bench_point_latency_cycles,6
glasseye_ldc_fill_disable,cell_area_um2,594590
glasseye_ldc_fill_disable,core_area_um2,2.55712e+06
glasseye_ldc_fill_disable,die_area_um2,2.62606e+06
glasseye_ldc_fill_disable,excepted_endpoints,390
glasseye_ldc_fill_disable,exceptions,16
glasseye_ldc_fill_disable,hold_slack_ns,0.036594
glasseye_ldc_fill_disable,max_delays_ns,8.7
glasseye_ldc_fill_disable,period_ns,8.7
glasseye_ldc_fill_disable,power_mw,30.8393
glasseye_ldc_fill_disable,setup_slack_ns,0.411077
glasseye_ldc_fill_disable,synth_cells,27202
glasseye_ldc_fill_disable,timed_endpoints,40982
glasseye_ldc_fill_disable,wire_length_um,1.91579e+06
glasseye_ldc_low_power,bench_pixels_per_cycle,1
glasseye_ldc_low_power,bench_point_latency_cycles,6
glasseye_ldc_low_power,cell_area_um2,572494
glasseye_ldc_low_power,core_area_um2,2.55712e+06
glasseye_ldc_low_power,die_area_um2,2.62606e+06
glasseye_ldc_low_power,excepted_endpoints,390
glasseye_ldc_low_power,exceptions,16
glasseye_ldc_low_power,hold_slack_ns,0.062284
glasseye_ldc_low_power,max_delays_ns,8.7
glasseye_ldc_low_power,period_ns,8.7
glasseye_ldc_low_power,power_mw,30.0525
glasseye_ldc_low_power,setup_slack_ns,0.146896
glasseye_ldc_low_power,synth_cells,27222
glasseye_ldc_low_power,timed_endpoints,40812
glasseye_ldc_low_power,wire_length_um,1.90584e+06
glasseye_ldc_near_range,bench_pixels_per_cycle,1
glasseye_ldc_near_range,bench_point_latency_cycles,6
glasseye_ldc_near_range,cell_area_um2,582030
glasseye_ldc_near_range,core_area_um2,2.55712e+06
glasseye_ldc_near_range,die_area_um2,2.62606e+06
glasseye_ldc_near_range,excepted_endpoints,390
glasseye_ldc_near_range,exceptions,16
glasseye_ldc_near_range,hold_slack_ns,0.071498
glasseye_ldc_near_range,max_delays_ns,8.7
glasseye_ldc_near_range,period_ns,8.7
glasseye_ldc_near_range,power_mw,35.5152
glasseye_ldc_near_range,setup_slack_ns,0.688547
glasseye_ldc_near_range,synth_cells,28354
glasseye_ldc_near_range,timed_endpoints,40668
glasseye_ldc_near_range,wire_length_um,1.91907e+06
glasseye_ldc_repair,bench_pixels_per_cycle,1
glasseye_ldc_repair,bench_point_latency_cycles,6
glasseye_ldc_repair,cell_area_um2,587940
glasseye_ldc_repair,core_area_um2,2.55712e+06
glasseye_ldc_repair,die_area_um2,2.62606e+06
glasseye_ldc_repair,excepted_endpoints,378
glasseye_ldc_repair,exceptions,16
glasseye_ldc_repair,hold_slack_ns,0.058052
glasseye_ldc_repair,max_delays_ns,8.7
glasseye_ldc_repair,period_ns,8.7
glasseye_ldc_repair,power_mw,30.6123
glasseye_ldc_repair,setup_slack_ns,0.46319
glasseye_ldc_repair,synth_cells,27242
glasseye_ldc_repair,timed_endpoints,40408
glasseye_ldc_repair,wire_length_um,1.91713e+06
glasseye_ldc_row_start,bench_pixels_per_cycle,1
glasseye_ldc_row_start,bench_point_latency_cycles,6
glasseye_ldc_row_start,cell_area_um2,582116
glasseye_ldc_row_start,core_area_um2,2.55712e+06
glasseye_ldc_row_start,die_area_um2,2.62606e+06
glasseye_ldc_row_start,excepted_endpoints,390
glasseye_ldc_row_start,exceptions,16
glasseye_ldc_row_start,hold_slack_ns,0.071416
glasseye_ldc_row_start,max_delays_ns,8.7
glasseye_ldc_row_start,period_ns,8.7
glasseye_ldc_row_start,power_mw,35.5203
glasseye_ldc_row_start,setup_slack_ns,0.688542
glasseye_ldc_row_start,synth_cells,28342
glasseye_ldc_row_start,timed_endpoints,40668
glasseye_ldc_row_start,wire_length_um,1.92047e+06
glasseye_ldc_spare,bench_pixels_per_cycle,1
glasseye_ldc_spare,bench_point_latency_cycles,6
glasseye_ldc_spare,cell_area_um2,594590
glasseye_ldc_spare,core_area_um2,2.55712e+06
glasseye_ldc_spare,die_area_um2,2.62606e+06
glasseye_ldc_spare,excepted_endpoints,390
glasseye_ldc_spare,exceptions,16
glasseye_ldc_spare,hold_slack_ns,0.03668
glasseye_ldc_spare,max_delays_ns,8.7
glasseye_ldc_spare,period_ns,8.7
glasseye_ldc_spare,power_mw,30.8374
glasseye_ldc_spare,setup_slack_ns,0.411158
glasseye_ldc_spare,synth_cells,27222
glasseye_ldc_spare,timed_endpoints,40980
glasseye_ldc_spare,wire_length_um,1.91295e+06
