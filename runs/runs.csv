run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_1,mxu_tile,49219d8,placement,-1.6,-1.6,-5.2,,,1595.3,first full-size placement; ideal clocks; hold not repaired
top_1,mxu_top,49219d8,placement,48.6,0.0,-5.5,,,2437.4,first full-size placement on placement-stage tile views; ideal clocks; hold not repaired
tile_2,mxu_tile,-,cts,-15.6,-7214.7,-2.6,,,1667.3,b_out by output delays on an RVT tree; the feedthrough's setup and hold window is empty; -276 ps before output delays; estimated wires; scripts before commit
tile_3,mxu_tile,9b9b250,cts,3.2,0.0,6.3,,,1697.8,SLVT tree and one-buffer B feedthrough; estimated wires
tile_3,mxu_tile,9b9b250,global_route,4.4,0.0,5.1,0,,1698.1,global route estimate after repair
tile_3,mxu_tile,9b9b250,route,8.4,0.0,3.6,0,0,1698.1,the flow's own extraction
tile_3,mxu_tile,dd80519,signoff,29.0,0.0,10.2,0,0,1698.1,SIGNOFF FAIL on gatesim power ir (top bench and RTL); every layout timing and deck check passes
tile_4,mxu_tile,be40450,signoff,29.0,0.0,10.2,0,0,1698.1,SIGNOFF PASS; IR drop 0.468% of 0.5%; power 6.97 mW
top_2,mxu_top,-,cts,61.6,0.0,15.0,,,2545.2,tree on the routed tile's views with the SRAMs on leaf nets; estimated wires; scripts before commit
top_2,mxu_top,-,global_route,,,,17706,,2545.2,route stopped: feeder and drain logic outside its bands crowded the side columns
top_2,mxu_top,-,route,,,,173,73026,2586.9,free logic in its band; wide fill runs sent round the stack
top_2,mxu_top,-,route,,,,62,17488,2606.9,fill drivers on their tracks; 0.16 um fill rule
top_2,mxu_top,-,route,78.8,0.0,9.9,78,2,2680.4,least width fill runs; the flow's own extraction
top_2,mxu_top,d729264,route,89.6,0.0,10.0,79,0,2606.1,south strip M8 pair and stacked SRAMs apart; the flow's own extraction
top_3,mxu_top,b01eb6f,signoff,28.6,0.0,11.0,94,0,2651.7,SIGNOFF FAIL on equiv rtl ir drc lvs electrical record; GDS stale; IR 2.83% VDD 6.70% VSS; two fill runs at 485 and 388 ps
top_4,mxu_top,6f242fc,signoff,43.7,0.0,11.3,75,0,2624.9,SIGNOFF FAIL on equiv rtl ir drc electrical record; lvs passes; IR 3.49% VDD 3.48% VSS; 108 V6 deck markers; four fill runs at up to 483 ps
