name,figure,value
voxelizer,bench_cycles,21354
voxelizer,bench_node_rate_pct,76.9
voxelizer,cell_area_um2,12869.2
voxelizer,core_area_um2,35011.5
voxelizer,die_area_um2,35846.9
voxelizer,excepted_endpoints,8
voxelizer,exceptions,6
voxelizer,hold_slack_ns,0.006169
voxelizer,max_delays_ns,11.909
voxelizer,period_ns,0.909
voxelizer,power_mw,123.568
voxelizer,setup_slack_ns,-0.033503
voxelizer,synth_cells,86993
voxelizer,timed_endpoints,48836
voxelizer,wire_length_um,631399
