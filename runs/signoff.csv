name,figure,value
mesh_router,bench_head_latency_cycles,3
mesh_router,bench_output_gbps,4.375
mesh_router,bench_window_end_ns,28608
mesh_router,bench_window_start_ns,3008
mesh_router,cell_area_um2,614957
mesh_router,core_area_um2,3.35055e+06
mesh_router,die_area_um2,3.4299e+06
mesh_router,excepted_endpoints,5406
mesh_router,exceptions,12
mesh_router,hold_slack_ns,0.118483
mesh_router,max_delays_ns,78.4
mesh_router,period_ns,12.8
mesh_router,power_mw,140.202
mesh_router,setup_slack_ns,0.179137
mesh_router,synth_cells,40926
mesh_router,timed_endpoints,41526
mesh_router,wire_length_um,4.06853e+06
