run,date,commit,lanes,stage_reached,synth_cells,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,record
trial-1,2026-12-23,3d97a8f,8,global placement (no repair),81408,-304.9,-192.7,-7.9,not run,not run,10694,runs/trial-1-global-place.rst
trial-1b,2026-12-23,f90c7d4,8,detailed placement (electrical repair only),81408,-260.9,-132.3,-8.0,not run,not run,10694,runs/trial-1-global-place.rst
