name,figure,value
remosaic,bench_cycles,91174
remosaic,bench_latency_cycles,28
remosaic,bench_samples_per_kcycle,1000
remosaic,cell_area_um2,15276.8
remosaic,core_area_um2,85406.6
remosaic,die_area_um2,168669
remosaic,excepted_endpoints,20
remosaic,exceptions,9
remosaic,hold_slack_ns,0.012119
remosaic,max_delays_ns,0.714
remosaic,period_ns,0.714
remosaic,power_mw,142.31
remosaic,setup_slack_ns,0.011829
remosaic,synth_cells,87316
remosaic,timed_endpoints,109420
remosaic,wire_length_um,2.30002e+06
remosaic-bypass,bench_cycles,91174
remosaic-bypass,bench_latency_cycles,28
remosaic-bypass,bench_samples_per_kcycle,1000
remosaic-bypass,cell_area_um2,15611.1
remosaic-bypass,core_area_um2,85406.6
remosaic-bypass,die_area_um2,168669
remosaic-bypass,excepted_endpoints,20
remosaic-bypass,exceptions,9
remosaic-bypass,hold_slack_ns,0.011176
remosaic-bypass,max_delays_ns,0.714
remosaic-bypass,period_ns,0.714
remosaic-bypass,power_mw,143.864
remosaic-bypass,setup_slack_ns,0.017387
remosaic-bypass,synth_cells,87335
remosaic-bypass,timed_endpoints,109428
remosaic-bypass,wire_length_um,2.27566e+06
remosaic-eco,bench_cycles,91174
remosaic-eco,bench_latency_cycles,28
remosaic-eco,bench_samples_per_kcycle,1000
remosaic-eco,cell_area_um2,15608.8
remosaic-eco,core_area_um2,85406.6
remosaic-eco,die_area_um2,168669
remosaic-eco,excepted_endpoints,20
remosaic-eco,exceptions,9
remosaic-eco,hold_slack_ns,0.012202
remosaic-eco,max_delays_ns,0.714
remosaic-eco,period_ns,0.714
remosaic-eco,power_mw,143.863
remosaic-eco,setup_slack_ns,0.017375
remosaic-eco,synth_cells,87316
remosaic-eco,timed_endpoints,109420
remosaic-eco,wire_length_um,2.27461e+06
