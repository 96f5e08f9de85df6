name,figure,value
rpc_tile,bench_lanes,16
rpc_tile,bench_pixel_layers,12544
rpc_tile,bench_stripe_cycles,12108
rpc_tile,cell_area_um2,1992.87
rpc_tile,core_area_um2,2957.76
rpc_tile,die_area_um2,3107.11
rpc_tile,excepted_endpoints,38
rpc_tile,exceptions,4
rpc_tile,hold_slack_ns,0.004976
rpc_tile,period_ns,0.709
rpc_tile,power_mw,5.13307
rpc_tile,setup_slack_ns,0.010886
rpc_tile,synth_cells,9874
rpc_tile,timed_endpoints,12422
rpc_tile,wire_length_um,52859
rpc_top,bench_lanes,16
rpc_top,bench_pixel_layers,12544
rpc_top,bench_stripe_cycles,12108
rpc_top,cell_area_um2,9951.23
rpc_top,core_area_um2,155497
rpc_top,die_area_um2,158072
rpc_top,excepted_endpoints,341
rpc_top,exceptions,12
rpc_top,hold_slack_ns,0.007094
rpc_top,max_delays_ns,4.709
rpc_top,period_ns,0.709
rpc_top,power_mw,226.415
rpc_top,setup_slack_ns,0.023426
rpc_top,synth_cells,38744
rpc_top,throughput_ratio,1.03601
rpc_top,timed_endpoints,84309
rpc_top,wire_length_um,985074
