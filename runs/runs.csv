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
top_5_0,mxu_top,5774c94,route,55.7,0.0,10.9,85,0,2677.3,grid trial baseline on the committed grid; IR 3.43% VDD 3.85% VSS
top_5_1,mxu_top,5774c94,route,55.1,0.0,11.6,85,0,2723.6,grid trial 1: M5 straps 0.216 um and tile stacks at cut pitch 0.34 x 0.1; IR 2.85% VDD 3.86% VSS; no V6 cut pair under 45 nm
top_5_2,mxu_top,5774c94,route,29.5,0.0,11.3,79,0,2647.1,grid trial 2: trial 1 and the M8 mesh 3.4 um north; IR 2.62% VDD 3.91% VSS
top_5_3,mxu_top,5774c94,route,38.8,0.0,12.0,76,0,2633.5,grid trial 3: trial 2 and an M5 pair east of the stack; IR 2.62% VDD 3.33% VSS
top_5_4,mxu_top,5774c94,route,46.0,0.0,11.5,77,1,2699.5,grid trial 4: trial 3 and M9 straps 2.0 um; one M9 spacing fault at the west edge; IR 2.45% VDD 3.87% VSS
top_5_5,mxu_top,5774c94,route,64.9,0.0,9.2,77,0,2743.6,grid trial 5: trial 3 with the south strip pair swapped; IR 2.62% VDD 5.49% VSS; not kept
signoff_1,mxu_tile,9836c5b,signoff,29.1,0.0,11.9,0,0,1729.3,clean checkout; SIGNOFF FAIL on ir 0.526% of 0.5%
signoff_2,mxu_tile,a38d2de,signoff,20.8,0.0,9.7,0,0,1701.8,clean checkout; SIGNOFF PASS; IR 0.300%
signoff_2,mxu_top,a38d2de,signoff,51.9,0.0,11.6,,105,2517.5,clean checkout; SIGNOFF OPEN on equiv rtl ir drc electrical; IR 4.13% of 2.5%
eco_1,mxu_tile,fc73059,eco,8.4,0.0,3.7,,0,1701.8,ECO stage on the routed tile: no change; both modes on OpenROAD's extraction; sign-off +20.8 and +9.7 ps
eco_1,mxu_top,fc73059,eco,49.1,0.0,11.6,,0,2729.7,ECO stage on the routed top: no change; four fill runs up to 483 ps left open; sign-off +51.9 and +11.6 ps
eco_1_scratch,mxu_tile,fc73059,eco,2.6,0.0,3.8,,0,,scratch copy with hold buffers out and weak scan enable buffers: 117 cell changes; sign-off from -2.4 ps hold and 99 slew misses to +20.8 and +9.4 ps
eco_1_scratch,mxu_top,fc73059,eco,47.5,0.0,2.1,,0,,scratch copy with a quarter of the hold buffers out: 206 cell changes; sign-off hold from -19.4 to +1.7 ps
top_6,mxu_top,0e93c6d,signoff,56.6,0.0,9.0,,0,,grid from band currents: M8/M9 mesh over the whole core; IR 1.53% VDD 2.07% VSS; drc nothing beyond stock rules (two window draws); fill runs still up to 478.8 ps
scan_1,mxu_top,33f755a,signoff,51.7,0.0,-4.2,,,,top's own chains on scan ports 4 to 6; equiv and rtl pass; hold at FF -4.2 ps on fill_in inputs (closed in top run 7)
top_7,mxu_top,7b3a381,signoff,62.4,0.0,12.0,81,,2500.1,fill runs on their tracks; worst fill slew 243 ps; 323 fill input delay cells removed
signoff_3,mxu_tile,3de5384,signoff,20.8,0.0,9.7,,0,1701.8,clean checkout; SIGNOFF PASS; IR 0.300%
signoff_3,mxu_top,3de5384,signoff,40.8,0.0,12.6,,0,2463.0,clean checkout; SIGNOFF PASS; IR 1.53% VDD 2.07% VSS; worst slew 247 ps
release_1_0,mxu_top,2a9d7b5,signoff,40.8,0.0,12.6,,0,2463.0,release run from a clean checkout with --release; SIGNOFF PASS at both levels; views equal to run 3's
signoff_4,mxu_tile,80d846e,signoff,24.7,0.0,11.3,,0,1799.3,clean checkout; SIGNOFF PASS; 16 spare clusters; IR 0.341%
signoff_4,mxu_top,80d846e,signoff,67.9,0.0,5.7,,0,2518.6,clean checkout; SIGNOFF PASS; 22 spare clusters and revision cells; IR 1.60% VDD 2.05% VSS
release_1_1,mxu_top,4499d2f,signoff,67.9,0.0,5.7,,0,2518.6,release run from a clean checkout with --release; SIGNOFF PASS at both levels; views equal to run 4's
signoff_5,mxu_tile,7f19cb6,signoff,24.7,0.0,11.3,,0,1799.3,clean checkout with the ECO; SIGNOFF PASS; views equal release 1.1's
signoff_5,mxu_top,7f19cb6,signoff,67.9,0.0,5.7,,0,2518.6,clean checkout with the ECO; SIGNOFF PASS; release 1.1's top rebuilt unchanged
signoff_5,mxu_top-eco,7f19cb6,signoff,65.6,0.0,5.5,,0,2518.6,metal ECO of release 1.1's top; SIGNOFF OPEN on two goals that frozen miscounts (tool); 0 cells changed; 52 nets rerouted
release_1_2,mxu_top-eco,d74d215,signoff,65.6,0.0,5.5,,0,2518.6,release run from a clean checkout with --release; tile and frozen top SIGNOFF PASS; fixed top fails the release bars on two tool-miscounted goals only; views equal to run 5's
top_8,mxu_top,b15e7db,signoff,67.0,0.0,13.1,91,,2500.7,release 1.3 top with fill stage 1 at its pins (worst 3.9 um); sign-off slack electrical power ir only; func setup +133.8 ps; flat func setup +8.5 ps in u_tile_2; 112.88 mW with tiles
tile_5,mxu_tile,e667370,signoff-partial,25.3,0.0,10.1,,,1761.8,routing without closing of near misses and leakage recovery; slack electrical power ir only; leakage SS 0.0672 mW; power 7.068 mW; hold FF misses +11.3 ps
top_9,mxu_top,36ea360,signoff,74.5,0.0,15.1,79,,2507.5,release 1.3 top on the tile of tile run 5; fill stage 1 flops at SDFHx2 and one register bridge delay cell out; sign-off slack electrical power ir only; func setup +136.0 ps; flat func setup +14.3 ps inside the tiles; B broadcast flat +211.8 ps; 110.31 mW with tiles; VSS drop 2.02% with tiles
tile_6,mxu_tile,0adb9bc,signoff-partial,25.0,0.0,13.0,,,1711.4,hold repair to 13 ps at routing; output port buffers drive their port alone; feedthrough held at x3 and B input port buffers x2; slack electrical power ir only; power 6.874 mW; leakage SS 0.0641 mW
signoff_6,mxu_tile,5c77e13,signoff,25.0,0.0,13.0,,0,1711.4,release 1.3 tile from a clean checkout; SIGNOFF PASS; leakage SS 0.0641 mW; 6.874 mW
signoff_6,mxu_top,4cb76e7,signoff,64.8,0.0,15.8,,0,2526.6,release 1.3 top; clean checkout of 5c77e13 then the top rebuilt from its ECO stage with hold and setup floors; SIGNOFF OPEN on shift setup 0.8 ps under 1.2's; 108.58 mW
release_1_3,mxu_top,5948a10,signoff,64.8,0.0,15.8,,0,2526.6,release run from a clean checkout with --release; tile SIGNOFF PASS; top fails the release bars on its open shift setup goal only; figures and views equal to run 6's
top_10,mxu_top,d07eedd,signoff,78.8,0.0,15.6,,0,2526.6,ECO stage moves hold cells ahead of the register bridge mux on the routed top of the 5948a10 release run; every check passed but goals on the stale pending row; shift setup +64.8 to +78.8 ps
signoff_7,mxu_tile,d07eedd,signoff,25.0,0.0,13.0,,0,1711.4,release 1.3 tile from a clean checkout; SIGNOFF PASS; views equal to run 6; leakage SS 0.0641 mW; 6.874 mW
signoff_7,mxu_top,d07eedd,signoff,78.8,0.0,15.6,,0,2526.6,release 1.3 top from a clean checkout; SIGNOFF PASS with signoff/pending empty; func setup +135.5 ps; 108.58 mW; flat +16.4 setup +14.0 hold
signoff_8,mxu_tile,cf2359c,signoff,25.0,0.0,13.0,,0,1711.4,release 1.3 tile after the second review; SIGNOFF PASS; final DEF and views equal to run 7
signoff_8,mxu_top,cf2359c,signoff,78.8,0.0,15.6,,0,2526.6,release 1.3 top with ECO repairs triggered at their aims; SIGNOFF PASS; final DEF and views equal to run 7
release_1_3_final,mxu_top,dd4a46e,signoff,78.8,0.0,15.6,,0,2526.6,release run from a clean checkout with --release; SIGNOFF PASS at both levels; views equal to run 7; CI passed on the same commit
grade_tile_t1,mxu_tile_1g2,d2a6b17,placement,-56.0,-632.7,-4.7,,,1782.0,1.2 GHz grade tile with synthesis aiming 5% inside the period (SYNTH_AIM=0.95); accumulator and addend sums as ripple carries; ideal clocks
grade_tile_t2,mxu_tile_1g2,d2a6b17,placement,-5.5,-710.9,-5.4,,,1826.0,synthesis aiming 15% inside the period; worst is the B feedthrough before its buffer is set at the clock tree stage; multiply +13.2 addend +72.1 accumulate +52.7
grade_top_p1,mxu_top_1g2,21e3de2,placement,-331.2,-25972.6,-5.5,,,,release 1.3's floorplan rules on the wider tile; drain unit on 141 um of a 10.6 um east column
grade_top_p5,mxu_top_1g2,e9fa36b,placement,55.6,0.0,-5.5,,,2607.5,east column 20 um; scan inputs by the north band; credit count selected by dr_ready; setup repaired again after legalization; shift +68.5
grade_first_tile,mxu_tile_1g2,d2a6b17,signoff,21.4,0.0,8.5,,0,1924.3,first full pass of the grade tile; SIGNOFF FAIL on the bench's registers run (pending); 9.83 mW; drop 0.499%; leakage SS 0.146 mW
grade_first_top_a,mxu_top_1g2,21e3de2,signoff,-36.2,,16.2,,,,first full pass of the grade top on 21e3de2 with the grade RTL before the credit select and release 1.3's fill hold aim of 30 ps; fill inputs 36 ps short at SS; 143.26 mW; drop 2.77%
grade_first_top_b,mxu_top_1g2,e9fa36b,signoff,28.2,0.0,10.6,,,,fill hold aim 18.2 ps and M9 straps of 3 um; shift +29.9; 143.02 mW; drop 3.88% (not kept)
signoff_9,mxu_tile,a32d7d8,signoff,25.0,0.0,13.0,,0,1711.4,1.0 GHz tile from a clean checkout beside the grade; SIGNOFF PASS; views equal to release 1.3's manifest
signoff_9,mxu_top,a32d7d8,signoff,78.8,0.0,15.6,,0,2526.6,1.0 GHz top; SIGNOFF PASS; every own check passing; flat +16.4 setup +14.0 hold; base-views-check PASS
signoff_9,mxu_tile_1g2,a32d7d8,signoff,21.4,0.0,8.5,,0,1924.3,first full pass of the grade tile from a clean checkout (make GRADE=1g2 signoff); SIGNOFF OPEN on the bench's pending rows; 9.83 mW; drop 0.499%
signoff_9,mxu_top_1g2,a32d7d8,signoff,27.3,0.0,10.6,,0,,first full pass of the grade top; SIGNOFF OPEN; shift +29.8; 143.01 mW; drop 3.91%; flat func SS -33.6 inside the tiles
grade_tile_p1,mxu_tile_1g2,b434284+,signoff-partial,21.9,0.0,11.9,,,,stage timer reads inputs one by one; 9.875 mW; drop 0.463%
grade_tile_p2,mxu_tile_1g2,b434284+,signoff-partial,12.3,0.0,12.2,,,,p1 with recovery margins 12/-11 ps and M6 pitch 5.184 um; 9.847 mW; drop 0.342%
grade_tile_p3,mxu_tile_1g2,b434284+,signoff-partial,10.3,0.0,11.6,,,,p2 with leaf clusters of 32; 9.561 mW; clock 1.10 mW; drop 0.307%
grade_tile_p4,mxu_tile_1g2,b434284+,signoff-partial,14.1,0.0,11.9,,,,p3 with recovery setup margin 14 ps; 9.564 mW
grade_tile_f1,mxu_tile_1g2,d4d0ef5,signoff-partial,21.4,0.0,12.0,,,,kept tile: p3 with release 1.3's recovery margins; 9.616 mW; drop 0.308%
grade_top_pdn1,mxu_top_1g2,9e5226e,signoff-partial,15.4,0.0,11.5,,0,,new grid on run 9's tile; drop 2.33% VDD 2.36% VSS; shift +20.7
grade_top_pdn2,mxu_top_1g2,9e5226e+,signoff-partial,25.6,0.0,4.5,,0,,second M5 pair in the strip's gaps; drop 2.32%/2.15%; hold at FF under 8 ps (not kept)
grade_top_f1,mxu_top_1g2,d4d0ef5,signoff-partial,-1.5,0.0,11.0,,,,kept tile and new grid; fill hold aim 18.2 ps; fill_in[133] misses; shift +3.2
grade_top_h15,mxu_top_1g2,8b5b207+,signoff-partial,3.2,0.0,8.0,,,,fill hold aim 15.0 ps; func +14.4; shift +3.2 (rst_n to u_regs.rdata_q)
grade_top_h16,mxu_top_1g2,b7a4b07+,signoff-partial,3.2,0.0,8.9,,,,fill hold aim 16.0 ps (kept); func +12.9; shift +3.2 (rst_n to u_regs.rdata_q)
grade_top_h12,mxu_top_1g2,8b5b207+,signoff-partial,2.9,0.0,5.8,,,,fill hold aim 12.0 ps; the ECO put delay cells back
grade_top_p1,mxu_top_1g2,1e04962+,signoff,4.8,0.0,12.6,,,53276.0,reset buffers fixed at their pins (runs/grade_7_pinned_reset.patch); shift +30.5; func +4.8 on fill_in[131]; drop 2.39%; not kept
release_1_4,mxu_top_1g2,b0395ff,signoff,3.2,0.0,8.9,,,53276.0,release run; SIGNOFF PASS under --release at all four levels; layouts equal to sign-off run 10
early_top_a,mxu_top,cb710ff+,signoff-partial,69.6,0.0,16.2,,,,mended compute engine; ECO hold cell hold9971 read 341.75 ps of slew against 320; electrical failed (setup +69.6 and hold +16.2 as after the fix)
early_top_b,mxu_top,f3cc6aa,signoff-partial,69.6,0.0,16.2,,,,limits repaired again after the ECO's timing repairs; electrical clean; flat +21.9 setup and +11.0 hold
early_grade_a,mxu_top_1g2,cb710ff+,signoff-partial,10.4,0.0,6.6,,,,fill hold aim 14.0 ps with release 1.4's pins; hold under the +8 aim on fill_in[95]; flat setup +5.7 on ld_valid to u_cmd.count_q[2]
early_grade_f15,mxu_top_1g2,cb710ff+,signoff-partial,10.4,0.0,10.3,,,,fill hold aim 15.0 ps; flat setup +5.7 hold +10.7; fill setup +13.7 in the flat check
early_grade_f16,mxu_top_1g2,cb710ff+,signoff-partial,10.4,0.0,11.1,,,,fill hold aim 16.0 ps; flat setup +5.7 hold +10.7
early_grade_hs20,mxu_top_1g2,cb710ff+,route,-570.8,-101920.3,5.1,,,,fill aim 16.0 ps and hold repair told to keep 20 ps of setup; the synchronized reset's net broke at placement; not kept
early_grade_r14,mxu_top_1g2,d39b24d,signoff-partial,16.0,0.0,9.8,,,,fill aim 16.0 ps and route hold aim 14 ps; flat +12.4 / +18.1 / +10.7; joint-input flat reading -53.2 ps; kept
early_grade_r12,mxu_top_1g2,cb710ff+,signoff-partial,16.4,0.0,9.8,,,,fill aim 16.0 ps and route hold aim 12 ps; flat +11.2 / +14.2 / +11.7; not kept
signoff_12,mxu_tile,bedaa96,signoff,22.0,0.0,14.0,,0,2988.7,sign-off run 12; SIGNOFF PASS; hold goal met with the route hold aim of 14 ps (5a1d312)
signoff_12,mxu_top,bedaa96,signoff,69.6,0.0,16.2,,0,49590.9,sign-off run 12; OPEN on the pending power (106.55 mW) and energy (691.40 nJ) goals; flat +21.9 / +82.2 / +11.0
signoff_12,mxu_tile_1g2,bedaa96,signoff,18.1,0.0,9.2,,0,3370.8,sign-off run 12; SIGNOFF PASS
signoff_12,mxu_top_1g2,bedaa96,signoff,16.0,0.0,9.8,,0,53276.0,sign-off run 12; FAIL on clock slew at TT (67.3 ps against 60 on one leaf of drain entry 3); goals met; flat +12.4 / +18.1 / +10.7; joint-input flat -53.2
early_grade_m60,mxu_top_1g2,34180cb+,eco,2.1,0.0,5.7,,,,four leaf clock buffers moved at routing (60 ps on the global routes); fill inputs +2.1 ps of setup in the ECO; not kept
early_grade_m70,mxu_top_1g2,34180cb+,signoff-partial,16.2,0.0,6.9,,,,one leaf clock buffer moved at routing (70 ps); legalized 37.8 um away; clock slew 61.5 ps at TT on 14 flops; hold +6.9 on drain entry 3's scan inputs; not kept
leaf_cts100,mxu_top_1g2,1cc3569+,route,-570.1,-101243.5,11.2,,,,four leaf clock buffers over 100 ps on the placement's estimates moved at the tree stage into their band; the routing stage's setup repair on the global routes was taken back for its hold cost and the synchronized reset's net missed by 570 ps; not kept
leaf_route70,mxu_top_1g2,f2779b9,signoff-partial,15.4,0.0,11.4,,,,one leaf clock buffer moved at routing (75.1 ps on the global routes over 70) into the east band's group: placed at the middle of its 50 flops; ECO +13.6 / +11.4 with nothing open; clock slew 51.5 ps at TT worst (entry 2)
