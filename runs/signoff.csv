name,figure,value
voxelizer,bench_cycles,21354
voxelizer,bench_node_rate_pct,76.9
voxelizer,cell_area_um2,13342.8
voxelizer,core_area_um2,34971.3
voxelizer,die_area_um2,35806.8
voxelizer,excepted_endpoints,8
voxelizer,exceptions,5
voxelizer,hold_slack_ns,0.006938
voxelizer,max_delays_ns,11.909
voxelizer,period_ns,0.909
voxelizer,power_mw,124.26
voxelizer,setup_slack_ns,0.002104
voxelizer,synth_cells,84993
voxelizer,timed_endpoints,60960
voxelizer,wire_length_um,626228
