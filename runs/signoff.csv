name,figure,value
duc_tile,bench_dac_samples_per_cycle,2
duc_tile,cell_area_um2,4244.05
duc_tile,core_area_um2,7009.48
duc_tile,die_area_um2,7090.78
duc_tile,excepted_endpoints,0
duc_tile,exceptions,1
duc_tile,hold_slack_ns,0.000356
duc_tile,period_ns,1
duc_tile,power_mw,20.8509
duc_tile,setup_slack_ns,0.020688
duc_tile,synth_cells,26927
duc_tile,timed_endpoints,14484
duc_tile,wire_length_um,108323
sherman_duc,bench_dac_samples_per_cycle,32
sherman_duc,bench_extra_latency_cycles,18
sherman_duc,cell_area_um2,1390.83
sherman_duc,core_area_um2,163625
sherman_duc,die_area_um2,165321
sherman_duc,excepted_endpoints,222
sherman_duc,exceptions,16
sherman_duc,hold_slack_ns,0.012917
sherman_duc,max_delays_ns,2.9
sherman_duc,period_ns,1
sherman_duc,power_mw,337.932
sherman_duc,setup_slack_ns,0.051969
sherman_duc,synth_cells,9180
sherman_duc,timed_endpoints,11254
sherman_duc,wire_length_um,81999.4
