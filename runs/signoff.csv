name,figure,value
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
