run,date,commit,lanes,stage_reached,synth_cells,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,record
trial-1,2026-12-23,3d97a8f,8,global placement (no repair),81408,-304.9,-192.7,-7.9,not run,not run,10694,runs/trial-1-global-place.rst
