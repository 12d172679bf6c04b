name,figure,value
mesh_router,bench_head_latency_cycles,3
mesh_router,bench_output_gbps,4.375
mesh_router,bench_window_end_ns,28531.2
mesh_router,bench_window_start_ns,2931.2
mesh_router,cell_area_um2,587577
mesh_router,core_area_um2,3.64512e+06
mesh_router,die_area_um2,3.72876e+06
mesh_router,excepted_endpoints,7568
mesh_router,exceptions,12
mesh_router,hold_slack_ns,0.09607
mesh_router,max_delays_ns,78.4
mesh_router,period_ns,12.8
mesh_router,power_mw,122.261
mesh_router,setup_slack_ns,0.257241
mesh_router,synth_cells,40199
mesh_router,timed_endpoints,41312
mesh_router,wire_length_um,3.9022e+06
