name,figure,value
voxelizer,bench_cycles,21353
voxelizer,bench_node_rate_pct,76.9
voxelizer,cell_area_um2,12416.9
voxelizer,core_area_um2,34875.8
voxelizer,die_area_um2,35709.6
voxelizer,excepted_endpoints,8
voxelizer,exceptions,6
voxelizer,hold_slack_ns,-0.00779
voxelizer,max_delays_ns,11.909
voxelizer,period_ns,0.909
voxelizer,power_mw,123.027
voxelizer,setup_slack_ns,-1.05773
voxelizer,synth_cells,86657
voxelizer,timed_endpoints,48158
voxelizer,wire_length_um,668197
