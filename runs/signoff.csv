name,figure,value
lbp_top,bench_cycles,15483
lbp_top,bench_latency_cycles,12
lbp_top,bench_pixels_per_cycle,3.987
lbp_top,cell_area_um2,669332
lbp_top,core_area_um2,6.14569e+06
lbp_top,die_area_um2,6.18803e+06
lbp_top,excepted_endpoints,1772
lbp_top,exceptions,4
lbp_top,hold_slack_ns,0.07092
lbp_top,max_delays_ns,26.666
lbp_top,period_ns,6.666
lbp_top,power_mw,164.118
lbp_top,setup_slack_ns,0.317649
lbp_top,synth_cells,28513
lbp_top,timed_endpoints,24881
lbp_top,wire_length_um,5.37606e+06
stripe_pipeline,bench_cycles,15483
stripe_pipeline,bench_latency_cycles,12
stripe_pipeline,bench_pixels_per_cycle,3.987
stripe_pipeline,cell_area_um2,426751
stripe_pipeline,core_area_um2,622898
stripe_pipeline,die_area_um2,632195
stripe_pipeline,excepted_endpoints,0
stripe_pipeline,exceptions,2
stripe_pipeline,hold_slack_ns,0.111147
stripe_pipeline,period_ns,6.666
stripe_pipeline,power_mw,24.4325
stripe_pipeline,setup_slack_ns,0.596029
stripe_pipeline,synth_cells,20987
stripe_pipeline,timed_endpoints,22470
stripe_pipeline,wire_length_um,978859
