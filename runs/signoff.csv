name,figure,value
lbp_top,bench_cycles,15483
lbp_top,bench_latency_cycles,12
lbp_top,bench_pixels_per_cycle,3.987
lbp_top,cell_area_um2,692293
lbp_top,core_area_um2,5.82311e+06
lbp_top,die_area_um2,5.86433e+06
lbp_top,excepted_endpoints,2052
lbp_top,exceptions,4
lbp_top,hold_slack_ns,0.091177
lbp_top,max_delays_ns,26.666
lbp_top,period_ns,6.666
lbp_top,power_mw,166.507
lbp_top,setup_slack_ns,0.436665
lbp_top,synth_cells,29904
lbp_top,timed_endpoints,31085
lbp_top,wire_length_um,5.34265e+06
lbp_top_eco,bench_cycles,15483
lbp_top_eco,bench_latency_cycles,12
lbp_top_eco,bench_pixels_per_cycle,3.987
lbp_top_eco,cell_area_um2,701235
lbp_top_eco,core_area_um2,5.82311e+06
lbp_top_eco,die_area_um2,5.86433e+06
lbp_top_eco,excepted_endpoints,2052
lbp_top_eco,exceptions,4
lbp_top_eco,hold_slack_ns,0.067146
lbp_top_eco,max_delays_ns,26.666
lbp_top_eco,period_ns,6.666
lbp_top_eco,power_mw,165.587
lbp_top_eco,setup_slack_ns,0.559908
lbp_top_eco,synth_cells,29904
lbp_top_eco,timed_endpoints,25977
lbp_top_eco,wire_length_um,5.20524e+06
lbp_top_meco,bench_cycles,15483
lbp_top_meco,bench_latency_cycles,12
lbp_top_meco,bench_pixels_per_cycle,3.987
lbp_top_meco,cell_area_um2,705147
lbp_top_meco,core_area_um2,5.82311e+06
lbp_top_meco,die_area_um2,5.86433e+06
lbp_top_meco,excepted_endpoints,2052
lbp_top_meco,exceptions,4
lbp_top_meco,hold_slack_ns,0.06551
lbp_top_meco,max_delays_ns,26.666
lbp_top_meco,period_ns,6.666
lbp_top_meco,power_mw,165.351
lbp_top_meco,setup_slack_ns,0.250886
lbp_top_meco,synth_cells,29904
lbp_top_meco,timed_endpoints,26111
lbp_top_meco,wire_length_um,5.36684e+06
lbp_top_spare,bench_cycles,15483
lbp_top_spare,bench_latency_cycles,12
lbp_top_spare,bench_pixels_per_cycle,3.987
lbp_top_spare,cell_area_um2,705147
lbp_top_spare,core_area_um2,5.82311e+06
lbp_top_spare,die_area_um2,5.86433e+06
lbp_top_spare,excepted_endpoints,2052
lbp_top_spare,exceptions,4
lbp_top_spare,hold_slack_ns,0.06551
lbp_top_spare,max_delays_ns,26.666
lbp_top_spare,period_ns,6.666
lbp_top_spare,power_mw,165.318
lbp_top_spare,setup_slack_ns,0.250886
lbp_top_spare,synth_cells,29904
lbp_top_spare,timed_endpoints,26111
lbp_top_spare,wire_length_um,5.36684e+06
stripe_pipeline,bench_cycles,15483
stripe_pipeline,bench_latency_cycles,12
stripe_pipeline,bench_pixels_per_cycle,3.987
stripe_pipeline,cell_area_um2,437835
stripe_pipeline,core_area_um2,623174
stripe_pipeline,die_area_um2,632761
stripe_pipeline,excepted_endpoints,0
stripe_pipeline,exceptions,2
stripe_pipeline,hold_slack_ns,0.099308
stripe_pipeline,period_ns,6.666
stripe_pipeline,power_mw,24.5803
stripe_pipeline,setup_slack_ns,0.642951
stripe_pipeline,synth_cells,21065
stripe_pipeline,timed_endpoints,26284
stripe_pipeline,wire_length_um,1.01278e+06
stripe_pipeline_eco,bench_cycles,15483
stripe_pipeline_eco,bench_latency_cycles,12
stripe_pipeline_eco,bench_pixels_per_cycle,3.987
stripe_pipeline_eco,cell_area_um2,426380
stripe_pipeline_eco,core_area_um2,623174
stripe_pipeline_eco,die_area_um2,632761
stripe_pipeline_eco,excepted_endpoints,0
stripe_pipeline_eco,exceptions,2
stripe_pipeline_eco,hold_slack_ns,0.108081
stripe_pipeline_eco,period_ns,6.666
stripe_pipeline_eco,power_mw,23.9877
stripe_pipeline_eco,setup_slack_ns,0.577669
stripe_pipeline_eco,synth_cells,21048
stripe_pipeline_eco,timed_endpoints,22470
stripe_pipeline_eco,wire_length_um,1.00148e+06
stripe_pipeline_meco,bench_cycles,15483
stripe_pipeline_meco,bench_latency_cycles,12
stripe_pipeline_meco,bench_pixels_per_cycle,3.987
stripe_pipeline_meco,cell_area_um2,435463
stripe_pipeline_meco,core_area_um2,623174
stripe_pipeline_meco,die_area_um2,632761
stripe_pipeline_meco,excepted_endpoints,0
stripe_pipeline_meco,exceptions,2
stripe_pipeline_meco,hold_slack_ns,0.114302
stripe_pipeline_meco,period_ns,6.666
stripe_pipeline_meco,power_mw,24.2756
stripe_pipeline_meco,setup_slack_ns,0.491743
stripe_pipeline_meco,synth_cells,20992
stripe_pipeline_meco,timed_endpoints,22538
stripe_pipeline_meco,wire_length_um,996413
stripe_pipeline_spare,bench_cycles,15483
stripe_pipeline_spare,bench_latency_cycles,12
stripe_pipeline_spare,bench_pixels_per_cycle,3.987
stripe_pipeline_spare,cell_area_um2,435463
stripe_pipeline_spare,core_area_um2,623174
stripe_pipeline_spare,die_area_um2,632761
stripe_pipeline_spare,excepted_endpoints,0
stripe_pipeline_spare,exceptions,2
stripe_pipeline_spare,hold_slack_ns,0.114302
stripe_pipeline_spare,period_ns,6.666
stripe_pipeline_spare,power_mw,24.2674
stripe_pipeline_spare,setup_slack_ns,0.491683
stripe_pipeline_spare,synth_cells,21048
stripe_pipeline_spare,timed_endpoints,22538
stripe_pipeline_spare,wire_length_um,995508
