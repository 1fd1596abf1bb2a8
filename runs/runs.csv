run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_1,mxu_tile,49219d8,placement,-1.6,-1.6,-5.2,,,1595.3,first full-size placement; ideal clocks; hold not repaired
top_1,mxu_top,49219d8,placement,48.6,0.0,-5.5,,,2437.4,first full-size placement on placement-stage tile views; ideal clocks; hold not repaired
