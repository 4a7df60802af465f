name,figure,value
voxelizer,bench_cycles,21354
voxelizer,bench_node_rate_pct,76.9
voxelizer,cell_area_um2,13345
voxelizer,core_area_um2,34971.3
voxelizer,die_area_um2,35806.8
voxelizer,excepted_endpoints,8
voxelizer,exceptions,6
voxelizer,hold_slack_ns,0.00599
voxelizer,max_delays_ns,11.909
voxelizer,period_ns,0.909
voxelizer,power_mw,124.261
voxelizer,setup_slack_ns,0.003256
voxelizer,synth_cells,84993
voxelizer,timed_endpoints,49296
voxelizer,wire_length_um,624030
