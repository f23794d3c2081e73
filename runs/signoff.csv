name,figure,value
smr6_chip,bench_dump_service_cycles,333
smr6_chip,bench_engine_cycles_per_sample,6
smr6_chip,bench_fade_switch_cycles,18
smr6_chip,bench_mbist_cycles,5127
smr6_chip,cell_area_um2,141.523
smr6_chip,core_area_um2,4.2093e+06
smr6_chip,die_area_um2,7.5515e+06
smr6_chip,excepted_endpoints,116
smr6_chip,exceptions,15
smr6_chip,hold_slack_ns,1.38273
smr6_chip,max_delays_ns,23.51
smr6_chip,multicycles,3
smr6_chip,period_ns,8.51
smr6_chip,power_mw,68.8467
smr6_chip,setup_slack_ns,5.55344
smr6_chip,synth_cells,34
smr6_chip,timed_endpoints,106
smr6_chip,wire_length_um,15010.9
smr6_chip-eco1,bench_dump_service_cycles,333
smr6_chip-eco1,bench_engine_cycles_per_sample,6
smr6_chip-eco1,bench_fade_switch_cycles,18
smr6_chip-eco1,bench_mbist_cycles,5127
smr6_chip-eco1,bench_sample_drop_ack_edges,5
smr6_chip-eco1,bench_sample_drop_irq_edges,3
smr6_chip-eco1,cell_area_um2,141.523
smr6_chip-eco1,core_area_um2,4.2093e+06
smr6_chip-eco1,die_area_um2,7.5515e+06
smr6_chip-eco1,excepted_endpoints,116
smr6_chip-eco1,exceptions,15
smr6_chip-eco1,hold_slack_ns,1.38273
smr6_chip-eco1,max_delays_ns,23.51
smr6_chip-eco1,multicycles,3
smr6_chip-eco1,period_ns,8.51
smr6_chip-eco1,power_mw,68.8474
smr6_chip-eco1,setup_slack_ns,5.54699
smr6_chip-eco1,synth_cells,34
smr6_chip-eco1,timed_endpoints,106
smr6_chip-eco1,wire_length_um,15010.9
smr6_chip-mend,bench_dump_service_cycles,301
smr6_chip-mend,bench_engine_cycles_per_sample,6
smr6_chip-mend,bench_fade_switch_cycles,18
smr6_chip-mend,bench_mbist_cycles,5127
smr6_chip-mend,bench_sample_drop_ack_edges,5
smr6_chip-mend,bench_sample_drop_irq_edges,3
smr6_chip-mend,cell_area_um2,141.523
smr6_chip-mend,core_area_um2,4.2093e+06
smr6_chip-mend,die_area_um2,7.5515e+06
smr6_chip-mend,excepted_endpoints,116
smr6_chip-mend,exceptions,15
smr6_chip-mend,hold_slack_ns,1.38457
smr6_chip-mend,max_delays_ns,23.51
smr6_chip-mend,multicycles,3
smr6_chip-mend,period_ns,8.51
smr6_chip-mend,power_mw,73.6201
smr6_chip-mend,setup_slack_ns,5.0735
smr6_chip-mend,synth_cells,34
smr6_chip-mend,timed_endpoints,106
smr6_chip-mend,wire_length_um,15013.1
smr6_core,bench_dump_service_cycles,333
smr6_core,bench_engine_cycles_per_sample,6
smr6_core,bench_fade_switch_cycles,18
smr6_core,bench_mbist_cycles,5127
smr6_core,cell_area_um2,1.73003e+06
smr6_core,core_area_um2,3.92563e+06
smr6_core,die_area_um2,3.9523e+06
smr6_core,excepted_endpoints,1176
smr6_core,exceptions,27
smr6_core,hold_slack_ns,0.048222
smr6_core,max_delays_ns,8.51
smr6_core,multicycles,3
smr6_core,period_ns,8.51
smr6_core,power_mw,68.6868
smr6_core,setup_slack_ns,0.263088
smr6_core,synth_cells,72491
smr6_core,timed_endpoints,191593
smr6_core,wire_length_um,6.39765e+06
smr6_core-eco1,bench_dump_service_cycles,333
smr6_core-eco1,bench_engine_cycles_per_sample,6
smr6_core-eco1,bench_fade_switch_cycles,18
smr6_core-eco1,bench_mbist_cycles,5127
smr6_core-eco1,bench_sample_drop_ack_edges,5
smr6_core-eco1,bench_sample_drop_irq_edges,3
smr6_core-eco1,cell_area_um2,1.73003e+06
smr6_core-eco1,core_area_um2,3.92563e+06
smr6_core-eco1,die_area_um2,3.9523e+06
smr6_core-eco1,excepted_endpoints,1176
smr6_core-eco1,exceptions,27
smr6_core-eco1,hold_slack_ns,0.048222
smr6_core-eco1,max_delays_ns,8.51
smr6_core-eco1,multicycles,3
smr6_core-eco1,period_ns,8.51
smr6_core-eco1,power_mw,68.6876
smr6_core-eco1,setup_slack_ns,0.263089
smr6_core-eco1,synth_cells,72791
smr6_core-eco1,timed_endpoints,191601
smr6_core-eco1,wire_length_um,6.40147e+06
smr6_core-mend,bench_dump_service_cycles,301
smr6_core-mend,bench_engine_cycles_per_sample,6
smr6_core-mend,bench_fade_switch_cycles,18
smr6_core-mend,bench_mbist_cycles,5127
smr6_core-mend,bench_sample_drop_ack_edges,5
smr6_core-mend,bench_sample_drop_irq_edges,3
smr6_core-mend,cell_area_um2,1.89686e+06
smr6_core-mend,core_area_um2,3.92563e+06
smr6_core-mend,die_area_um2,3.9523e+06
smr6_core-mend,excepted_endpoints,1180
smr6_core-mend,exceptions,27
smr6_core-mend,hold_slack_ns,0.098826
smr6_core-mend,max_delays_ns,8.51
smr6_core-mend,multicycles,3
smr6_core-mend,period_ns,8.51
smr6_core-mend,power_mw,73.4612
smr6_core-mend,setup_slack_ns,0.336005
smr6_core-mend,synth_cells,77679
smr6_core-mend,timed_endpoints,196921
smr6_core-mend,wire_length_um,6.63992e+06
smr6f_chip,bench_dump_service_cycles,302
smr6f_chip,bench_engine_cycles_per_sample,6
smr6f_chip,bench_fade_switch_cycles,18
smr6f_chip,bench_mbist_cycles,5127
smr6f_chip,bench_sample_drop_ack_edges,5
smr6f_chip,bench_sample_drop_irq_edges,3
smr6f_chip,cell_area_um2,141.523
smr6f_chip,core_area_um2,4.2093e+06
smr6f_chip,die_area_um2,7.5515e+06
smr6f_chip,excepted_endpoints,116
smr6f_chip,exceptions,15
smr6f_chip,hold_slack_ns,1.44592
smr6f_chip,max_delays_ns,21.736
smr6f_chip,multicycles,3
smr6f_chip,period_ns,7.636
smr6f_chip,power_mw,80.9281
smr6f_chip,setup_slack_ns,5.70308
smr6f_chip,synth_cells,34
smr6f_chip,timed_endpoints,106
smr6f_chip,wire_length_um,15011.3
smr6f_core,bench_dump_service_cycles,302
smr6f_core,bench_engine_cycles_per_sample,6
smr6f_core,bench_fade_switch_cycles,18
smr6f_core,bench_mbist_cycles,5127
smr6f_core,bench_sample_drop_ack_edges,5
smr6f_core,bench_sample_drop_irq_edges,3
smr6f_core,cell_area_um2,1.89506e+06
smr6f_core,core_area_um2,3.92563e+06
smr6f_core,die_area_um2,3.9523e+06
smr6f_core,excepted_endpoints,1176
smr6f_core,exceptions,27
smr6f_core,hold_slack_ns,0.093624
smr6f_core,max_delays_ns,7.636
smr6f_core,multicycles,3
smr6f_core,period_ns,7.636
smr6f_core,power_mw,80.5566
smr6f_core,setup_slack_ns,0.840468
smr6f_core,synth_cells,78191
smr6f_core,timed_endpoints,197033
smr6f_core,wire_length_um,6.8463e+06
smr_chip,bench_engine_cycles_per_sample,3.999
smr_chip,bench_fade_switch_cycles,18
smr_chip,bench_mbist_cycles,5127
smr_chip,cell_area_um2,141.523
smr_chip,core_area_um2,3.63972e+06
smr_chip,die_area_um2,6.78082e+06
smr_chip,excepted_endpoints,116
smr_chip,exceptions,12
smr_chip,hold_slack_ns,1.25143
smr_chip,max_delays_ns,23.51
smr_chip,multicycles,3
smr_chip,period_ns,8.51
smr_chip,power_mw,56.8263
smr_chip,setup_slack_ns,6.14735
smr_chip,synth_cells,34
smr_chip,timed_endpoints,97
smr_chip,wire_length_um,14234.1
smr_chip-eco1,bench_engine_cycles_per_sample,3.999
smr_chip-eco1,bench_fade_switch_cycles,18
smr_chip-eco1,bench_mbist_cycles,5127
smr_chip-eco1,cell_area_um2,141.523
smr_chip-eco1,core_area_um2,3.63972e+06
smr_chip-eco1,die_area_um2,6.78082e+06
smr_chip-eco1,excepted_endpoints,116
smr_chip-eco1,exceptions,16
smr_chip-eco1,hold_slack_ns,1.25143
smr_chip-eco1,max_delays_ns,23.51
smr_chip-eco1,multicycles,3
smr_chip-eco1,period_ns,8.51
smr_chip-eco1,power_mw,56.8032
smr_chip-eco1,setup_slack_ns,6.10843
smr_chip-eco1,synth_cells,34
smr_chip-eco1,timed_endpoints,110
smr_chip-eco1,wire_length_um,14234.1
smr_chip-mend,bench_engine_cycles_per_sample,4.002
smr_chip-mend,bench_fade_switch_cycles,18
smr_chip-mend,bench_mbist_cycles,5127
smr_chip-mend,cell_area_um2,141.523
smr_chip-mend,core_area_um2,3.63972e+06
smr_chip-mend,die_area_um2,6.78082e+06
smr_chip-mend,excepted_endpoints,116
smr_chip-mend,exceptions,16
smr_chip-mend,hold_slack_ns,1.13973
smr_chip-mend,max_delays_ns,23.51
smr_chip-mend,multicycles,3
smr_chip-mend,period_ns,8.51
smr_chip-mend,power_mw,63.2015
smr_chip-mend,setup_slack_ns,5.93773
smr_chip-mend,synth_cells,34
smr_chip-mend,timed_endpoints,108
smr_chip-mend,wire_length_um,14233.9
smr_core,bench_engine_cycles_per_sample,3.999
smr_core,bench_fade_switch_cycles,18
smr_core,bench_mbist_cycles,5127
smr_core,cell_area_um2,1.41184e+06
smr_core,core_area_um2,3.4027e+06
smr_core,die_area_um2,3.42753e+06
smr_core,excepted_endpoints,1204
smr_core,exceptions,26
smr_core,hold_slack_ns,0.044198
smr_core,max_delays_ns,8.51
smr_core,multicycles,3
smr_core,period_ns,8.51
smr_core,power_mw,56.7125
smr_core,setup_slack_ns,0.90345
smr_core,synth_cells,62916
smr_core,timed_endpoints,99542
smr_core,wire_length_um,4.85897e+06
smr_core-eco1,bench_engine_cycles_per_sample,3.999
smr_core-eco1,bench_fade_switch_cycles,18
smr_core-eco1,bench_mbist_cycles,5127
smr_core-eco1,cell_area_um2,1.41838e+06
smr_core-eco1,core_area_um2,3.4027e+06
smr_core-eco1,die_area_um2,3.42753e+06
smr_core-eco1,excepted_endpoints,1188
smr_core-eco1,exceptions,28
smr_core-eco1,hold_slack_ns,0.044203
smr_core-eco1,max_delays_ns,8.51
smr_core-eco1,multicycles,3
smr_core-eco1,period_ns,8.51
smr_core-eco1,power_mw,56.6896
smr_core-eco1,setup_slack_ns,0.903435
smr_core-eco1,synth_cells,62916
smr_core-eco1,timed_endpoints,137024
smr_core-eco1,wire_length_um,4.86476e+06
smr_core-mend,bench_engine_cycles_per_sample,4.002
smr_core-mend,bench_fade_switch_cycles,18
smr_core-mend,bench_mbist_cycles,5127
smr_core-mend,cell_area_um2,1.54566e+06
smr_core-mend,core_area_um2,3.4027e+06
smr_core-mend,die_area_um2,3.42753e+06
smr_core-mend,excepted_endpoints,1168
smr_core-mend,exceptions,28
smr_core-mend,hold_slack_ns,0.104246
smr_core-mend,max_delays_ns,8.51
smr_core-mend,multicycles,3
smr_core-mend,period_ns,8.51
smr_core-mend,power_mw,63.0845
smr_core-mend,setup_slack_ns,0.907526
smr_core-mend,synth_cells,67423
smr_core-mend,timed_endpoints,142049
smr_core-mend,wire_length_um,5.36224e+06
