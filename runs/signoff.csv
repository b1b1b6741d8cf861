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
