name,figure,value
gangway_dcr,bench_frame_cycles,4352
gangway_dcr,bench_latency_cycles,4191
gangway_dcr,cell_area_um2,762070
gangway_dcr,core_area_um2,2.81784e+06
gangway_dcr,die_area_um2,2.92626e+06
gangway_dcr,excepted_endpoints,2492
gangway_dcr,exceptions,20
gangway_dcr,hold_slack_ns,0.032963
gangway_dcr,max_delays_ns,68.695
gangway_dcr,period_ns,8.695
gangway_dcr,power_mw,42.9595
gangway_dcr,setup_slack_ns,1.04112
gangway_dcr,synth_cells,34156
gangway_dcr,timed_endpoints,30470
gangway_dcr,wire_length_um,2.89549e+06
gangway_dcr_130,bench_frame_cycles,4352
gangway_dcr_130,bench_latency_cycles,4191
gangway_dcr_130,cell_area_um2,768955
gangway_dcr_130,core_area_um2,2.81784e+06
gangway_dcr_130,die_area_um2,2.92626e+06
gangway_dcr_130,excepted_endpoints,2492
gangway_dcr_130,exceptions,20
gangway_dcr_130,hold_slack_ns,0.039008
gangway_dcr_130,max_delays_ns,67.692
gangway_dcr_130,period_ns,7.692
gangway_dcr_130,power_mw,48.0153
gangway_dcr_130,setup_slack_ns,0.430915
gangway_dcr_130,synth_cells,34410
gangway_dcr_130,timed_endpoints,30470
gangway_dcr_130,wire_length_um,2.8659e+06
gangway_dcr_compact,bench_frame_cycles,4352
gangway_dcr_compact,bench_latency_cycles,4191
gangway_dcr_compact,cell_area_um2,800091
gangway_dcr_compact,core_area_um2,2.33773e+06
gangway_dcr_compact,die_area_um2,2.43657e+06
gangway_dcr_compact,excepted_endpoints,2514
gangway_dcr_compact,exceptions,20
gangway_dcr_compact,hold_slack_ns,0.026637
gangway_dcr_compact,max_delays_ns,68.695
gangway_dcr_compact,period_ns,8.695
gangway_dcr_compact,power_mw,33.2649
gangway_dcr_compact,setup_slack_ns,0.513075
gangway_dcr_compact,synth_cells,35210
gangway_dcr_compact,timed_endpoints,31568
gangway_dcr_compact,wire_length_um,3.14494e+06
gangway_dcr_eco1,bench_frame_cycles,4352
gangway_dcr_eco1,bench_latency_cycles,4191
gangway_dcr_eco1,cell_area_um2,762331
gangway_dcr_eco1,core_area_um2,2.81784e+06
gangway_dcr_eco1,die_area_um2,2.92626e+06
gangway_dcr_eco1,excepted_endpoints,2492
gangway_dcr_eco1,exceptions,20
gangway_dcr_eco1,hold_slack_ns,0.032963
gangway_dcr_eco1,max_delays_ns,68.695
gangway_dcr_eco1,period_ns,8.695
gangway_dcr_eco1,power_mw,42.9617
gangway_dcr_eco1,setup_slack_ns,1.04138
gangway_dcr_eco1,synth_cells,34087
gangway_dcr_eco1,timed_endpoints,30470
gangway_dcr_eco1,wire_length_um,2.89936e+06
gangway_dcr_eco2,bench_frame_cycles,4352
gangway_dcr_eco2,bench_latency_cycles,4191
gangway_dcr_eco2,cell_area_um2,800085
gangway_dcr_eco2,core_area_um2,2.81784e+06
gangway_dcr_eco2,die_area_um2,2.92626e+06
gangway_dcr_eco2,excepted_endpoints,2512
gangway_dcr_eco2,exceptions,20
gangway_dcr_eco2,hold_slack_ns,0.021793
gangway_dcr_eco2,max_delays_ns,68.695
gangway_dcr_eco2,period_ns,8.695
gangway_dcr_eco2,power_mw,33.275
gangway_dcr_eco2,setup_slack_ns,0.873446
gangway_dcr_eco2,synth_cells,35173
gangway_dcr_eco2,timed_endpoints,31562
gangway_dcr_eco2,wire_length_um,3.179e+06
gangway_dcr_lp,bench_frame_cycles,4352
gangway_dcr_lp,bench_latency_cycles,4191
gangway_dcr_lp,cell_area_um2,800085
gangway_dcr_lp,core_area_um2,2.81784e+06
gangway_dcr_lp,die_area_um2,2.92626e+06
gangway_dcr_lp,excepted_endpoints,2512
gangway_dcr_lp,exceptions,20
gangway_dcr_lp,hold_slack_ns,0.021791
gangway_dcr_lp,max_delays_ns,68.695
gangway_dcr_lp,period_ns,8.695
gangway_dcr_lp,power_mw,33.2827
gangway_dcr_lp,setup_slack_ns,0.87419
gangway_dcr_lp,synth_cells,35321
gangway_dcr_lp,timed_endpoints,31562
gangway_dcr_lp,wire_length_um,3.17726e+06
gangway_dcr_rev8,bench_frame_cycles,4352
gangway_dcr_rev8,bench_latency_cycles,4191
gangway_dcr_rev8,cell_area_um2,801457
gangway_dcr_rev8,core_area_um2,2.81784e+06
gangway_dcr_rev8,die_area_um2,2.92626e+06
gangway_dcr_rev8,excepted_endpoints,2514
gangway_dcr_rev8,exceptions,20
gangway_dcr_rev8,hold_slack_ns,0.029965
gangway_dcr_rev8,max_delays_ns,68.695
gangway_dcr_rev8,period_ns,8.695
gangway_dcr_rev8,power_mw,33.5275
gangway_dcr_rev8,setup_slack_ns,0.844726
gangway_dcr_rev8,synth_cells,35370
gangway_dcr_rev8,timed_endpoints,31568
gangway_dcr_rev8,wire_length_um,3.0789e+06
gangway_dcr_sram4,bench_frame_cycles,4352
gangway_dcr_sram4,bench_latency_cycles,4199
gangway_dcr_sram4,cell_area_um2,753558
gangway_dcr_sram4,core_area_um2,2.33773e+06
gangway_dcr_sram4,die_area_um2,2.43657e+06
gangway_dcr_sram4,excepted_endpoints,2494
gangway_dcr_sram4,exceptions,20
gangway_dcr_sram4,hold_slack_ns,0.035
gangway_dcr_sram4,max_delays_ns,68.695
gangway_dcr_sram4,period_ns,8.695
gangway_dcr_sram4,power_mw,32.4413
gangway_dcr_sram4,setup_slack_ns,0.387601
gangway_dcr_sram4,synth_cells,34062
gangway_dcr_sram4,timed_endpoints,29124
gangway_dcr_sram4,wire_length_um,2.44191e+06
gangway_pair,cell_area_um2,7827.32
gangway_pair,core_area_um2,6.23421e+06
gangway_pair,die_area_um2,6.2555e+06
gangway_pair,excepted_endpoints,64
gangway_pair,exceptions,14
gangway_pair,hold_slack_ns,-1.21343
gangway_pair,max_delays_ns,68.695
gangway_pair,period_ns,8.695
gangway_pair,power_mw,86.2802
gangway_pair,setup_slack_ns,0.718138
gangway_pair,synth_cells,2
gangway_pair,timed_endpoints,808
gangway_pair,wire_length_um,41116.3
gangway_pair_130,cell_area_um2,7827.32
gangway_pair_130,core_area_um2,6.23421e+06
gangway_pair_130,die_area_um2,6.2555e+06
gangway_pair_130,excepted_endpoints,64
gangway_pair_130,exceptions,14
gangway_pair_130,hold_slack_ns,-1.31359
gangway_pair_130,max_delays_ns,67.692
gangway_pair_130,period_ns,7.692
gangway_pair_130,power_mw,96.4298
gangway_pair_130,setup_slack_ns,0.0123
gangway_pair_130,synth_cells,2
gangway_pair_130,timed_endpoints,808
gangway_pair_130,wire_length_um,41138.5
gangway_pair_compact,cell_area_um2,7827.32
gangway_pair_compact,core_area_um2,5.22195e+06
gangway_pair_compact,die_area_um2,5.24144e+06
gangway_pair_compact,excepted_endpoints,64
gangway_pair_compact,exceptions,14
gangway_pair_compact,hold_slack_ns,-1.64607
gangway_pair_compact,max_delays_ns,68.695
gangway_pair_compact,period_ns,8.695
gangway_pair_compact,power_mw,66.8605
gangway_pair_compact,setup_slack_ns,0.130595
gangway_pair_compact,synth_cells,1
gangway_pair_compact,timed_endpoints,808
gangway_pair_compact,wire_length_um,35489.5
gangway_pair_eco1,cell_area_um2,7827.32
gangway_pair_eco1,core_area_um2,6.23421e+06
gangway_pair_eco1,die_area_um2,6.2555e+06
gangway_pair_eco1,excepted_endpoints,64
gangway_pair_eco1,exceptions,14
gangway_pair_eco1,hold_slack_ns,-1.21384
gangway_pair_eco1,max_delays_ns,68.695
gangway_pair_eco1,period_ns,8.695
gangway_pair_eco1,power_mw,86.2846
gangway_pair_eco1,setup_slack_ns,0.717792
gangway_pair_eco1,synth_cells,2
gangway_pair_eco1,timed_endpoints,808
gangway_pair_eco1,wire_length_um,41116.3
gangway_pair_eco2,cell_area_um2,7827.32
gangway_pair_eco2,core_area_um2,6.23421e+06
gangway_pair_eco2,die_area_um2,6.2555e+06
gangway_pair_eco2,excepted_endpoints,64
gangway_pair_eco2,exceptions,14
gangway_pair_eco2,hold_slack_ns,-1.72733
gangway_pair_eco2,max_delays_ns,68.695
gangway_pair_eco2,period_ns,8.695
gangway_pair_eco2,power_mw,66.8955
gangway_pair_eco2,setup_slack_ns,0.273721
gangway_pair_eco2,synth_cells,1
gangway_pair_eco2,timed_endpoints,808
gangway_pair_eco2,wire_length_um,41125.1
gangway_pair_lp,cell_area_um2,7827.32
gangway_pair_lp,core_area_um2,6.23421e+06
gangway_pair_lp,die_area_um2,6.2555e+06
gangway_pair_lp,excepted_endpoints,64
gangway_pair_lp,exceptions,14
gangway_pair_lp,hold_slack_ns,-1.72663
gangway_pair_lp,max_delays_ns,68.695
gangway_pair_lp,period_ns,8.695
gangway_pair_lp,power_mw,66.9109
gangway_pair_lp,setup_slack_ns,0.274424
gangway_pair_lp,synth_cells,1
gangway_pair_lp,timed_endpoints,808
gangway_pair_lp,wire_length_um,41125.1
gangway_pair_rev8,cell_area_um2,7827.32
gangway_pair_rev8,core_area_um2,6.23421e+06
gangway_pair_rev8,die_area_um2,6.2555e+06
gangway_pair_rev8,excepted_endpoints,64
gangway_pair_rev8,exceptions,14
gangway_pair_rev8,hold_slack_ns,-1.63019
gangway_pair_rev8,max_delays_ns,68.695
gangway_pair_rev8,period_ns,8.695
gangway_pair_rev8,power_mw,67.4004
gangway_pair_rev8,setup_slack_ns,0.13832
gangway_pair_rev8,synth_cells,1
gangway_pair_rev8,timed_endpoints,808
gangway_pair_rev8,wire_length_um,41097.3
gangway_pair_sram4,cell_area_um2,7827.32
gangway_pair_sram4,core_area_um2,5.22195e+06
gangway_pair_sram4,die_area_um2,5.24144e+06
gangway_pair_sram4,excepted_endpoints,64
gangway_pair_sram4,exceptions,14
gangway_pair_sram4,hold_slack_ns,-1.48897
gangway_pair_sram4,max_delays_ns,68.695
gangway_pair_sram4,period_ns,8.695
gangway_pair_sram4,power_mw,65.2189
gangway_pair_sram4,setup_slack_ns,0.376814
gangway_pair_sram4,synth_cells,1
gangway_pair_sram4,timed_endpoints,808
gangway_pair_sram4,wire_length_um,35487.8
