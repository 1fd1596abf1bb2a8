run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_1,mxu_tile,49219d8,placement,-1.6,-1.6,-5.2,,,1595.3,first full-size placement; ideal clocks; hold not repaired
top_1,mxu_top,49219d8,placement,48.6,0.0,-5.5,,,2437.4,first full-size placement on placement-stage tile views; ideal clocks; hold not repaired
tile_2,mxu_tile,-,cts,-15.6,-7214.7,-2.6,,,1667.3,b_out by output delays on an RVT tree; the feedthrough's setup and hold window is empty; -276 ps before output delays; estimated wires; scripts before commit
tile_3,mxu_tile,9b9b250,cts,3.2,0.0,6.3,,,1697.8,SLVT tree and one-buffer B feedthrough; estimated wires
tile_3,mxu_tile,9b9b250,global_route,4.4,0.0,5.1,0,,1698.1,global route estimate after repair
tile_3,mxu_tile,9b9b250,route,8.4,0.0,3.6,0,0,1698.1,the flow's own extraction
tile_3,mxu_tile,dd80519,signoff,29.0,0.0,10.2,0,0,1698.1,SIGNOFF FAIL on gatesim power ir (top bench and RTL); every layout timing and deck check passes
tile_4,mxu_tile,be40450,signoff,29.0,0.0,10.2,0,0,1698.1,SIGNOFF PASS; IR drop 0.468% of 0.5%; power 6.97 mW
