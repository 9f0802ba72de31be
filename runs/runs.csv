run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,record
lane-place-c2,e4fda71,psr_lane,detailed placement,14.9,0,-1.5,,,4318,47.8,partition_placement.rst
lane-place,e4fda71,psr_lane,detailed placement,38.8,0,-1.3,,,3104,47.9,partition_placement.rst
hash-place,e4fda71,psr_hash,detailed placement,40.4,0,4.0,,,2354,45.7,partition_placement.rst
top-1,e087136,psr_top,global route,-181.4,-174800,6.0,0,,,,top_placement.rst
top-2,9c8f7e9,psr_top,global route,-131.8,-13074,4.9,405,,,,top_placement.rst
top-3,9c8f7e9,psr_top,global route,-61.4,-754,9.8,0,,,,top_placement.rst
top-4,51e8f4b,psr_top,detailed placement,-2.5,-2.8,-44.1,,,,,top_placement.rst
top-4,51e8f4b,psr_top,global route,-371.8,-17128,-39.2,315,,,,top_placement.rst
top-5,13.5 um channel trial,psr_top,detailed placement,13.4,0,0.2,,,,,top_routing.rst
top-5,13.5 um channel trial,psr_top,global route before the tree,-112.1,-623,4.5,0,,,,top_routing.rst
top-5,13.5 um channel trial,psr_top,clock tree,-37.3,-93,6.7,,,,,top_routing.rst
top-5,13.5 um channel trial,psr_top,global route,,,,527,,,,top_routing.rst
top-6,13.5 um channel trial,psr_top,clock tree,-37.3,-82,-42.9,,,,,top_routing.rst
top-6,13.5 um channel trial,psr_top,global route (stopped),,,,757,,,,top_routing.rst
lane-cts,uncommitted,psr_lane,clock tree,17.9,0,11.9,,,,,partition_clock_tree.rst
lane-route,uncommitted,psr_lane,global route,26.1,0,11.9,0,,,,partition_routing.rst
lane-final,uncommitted,psr_lane,sign-off before the ECO,-4.9,-4.9,7.8,,0,3382,52.2,partition_signoff.rst
lane-final,uncommitted,psr_lane,sign-off,12.7,0,7.8,,0,3384,52.3,partition_signoff.rst
hash-cts,uncommitted,psr_hash,clock tree,32.1,0,12.2,,,,,partition_clock_tree.rst
hash-route,uncommitted,psr_hash,global route,37.9,0,12.0,0,,,,partition_routing.rst
hash-final,uncommitted,psr_hash,sign-off,32.0,0,10.3,,0,2392,46.4,partition_signoff.rst
lane-final-2,26051e2,psr_lane,sign-off,22.6,0,8.5,0,0,3374,47.7,partition_signoff.rst
hash-final-3,2e9b1c5,psr_hash,sign-off,42.5,0,10.0,0,0,2401,45.9,partition_signoff.rst
top-7,d8e00d8,psr_top,global route before the tree,-115.9,-1887.4,48.3,0,,,,top_routing.rst
top-7-cts,d8e00d8,psr_top,global route after the tree (stopped),-565.0,-42272,,0,,,,top_routing.rst
top-8,2ae3af2,psr_top,global route after repair then detailed route,-38.7,-563.4,10.0,0,0,,,top_routing.rst
top-9,2e9b1c5,psr_top,clock tree (stopped at global route),-4.1,-6.6,9.9,,,,,top_routing.rst
top-10,2e9b1c5,psr_top,clock tree; global route stopped with overflow,-66.1,-115.6,8.9,100,,,,top_routing.rst
top-10c,d927474,psr_top,global route after repair (less M2 M4 M6 reserve; hold margin 0),-58.4,-272.3,0.6,0,0,,,top_routing.rst
top-11,d927474,psr_top,global route after repair (synchronizer held alone; stopped),-184.0,-727.9,0.4,0,,,,top_routing.rst
top-13,d927474,psr_top,global route after repair,-4.6,-10.2,0.2,0,,,,top_routing.rst
top-13,d927474,psr_top,detailed route and extraction,-0.4,-0.4,-31.4,0,0,,,top_routing.rst
top-13,f1d2cd5,psr_top,sign-off after the routed ECO,7.7,0,4.8,0,0,2410,,top_routing.rst
top-14,75d976c,psr_top,global route after repair (1.088 um M7 straps with full rail stacks; grid not committed),0.8,0,-0.7,0,,,,top_routing.rst
top-14,75d976c,psr_top,detailed route (64 passes; routed ECO stopped on DRT-1231),,,,0,1,,,top_routing.rst
top-16,75d976c,psr_top,global route after repair (1.088 um M7 straps; six-column rail stacks; grid not committed),-11.6,-212.8,0.0,0,,,,top_routing.rst
top-16,75d976c,psr_top,sign-off after the routed ECO (DRC M7.W.2),-0.4,-0.4,-8.2,0,82,,,top_routing.rst
top-17,9375aa7,psr_top,global route after repair,2.1,0,0.1,0,,,,top_routing.rst
top-17,9375aa7,psr_top,sign-off after the routed ECO,-25.0,-43.4,-10.9,0,0,2421,,top_routing.rst
top-18,uncommitted,psr_top,global route after repair (5d0c27f's balance at both corners without its nearest feed and two-round ECO),1.0,0,0.0,0,,,,top_routing.rst
top-18,uncommitted,psr_top,sign-off after the one-round routed ECO (a slew buffer left a stale load),4.8,0,-2.9,0,0,2337,,top_routing.rst
top-19,5d0c27f,psr_top,global route after repair,0.9,0,0.1,0,,,,top_routing.rst
top-19,5d0c27f,psr_top,sign-off after the two-round routed ECO,15.4,0,3.3,0,0,2312,,top_routing.rst
top-20,962d836,psr_top,global route after repair,2.0,0,-1.3,0,,,,top_routing.rst
top-20,962d836,psr_top,final report after the two-round routed ECO (flow reverted in 16a091c),5.1,0,3.2,0,0,,,top_routing.rst
top-21,da240dc,psr_top,sign-off slack and clocks after the two-round routed ECO (repair after the tree to a 0 ps hold margin),-18.5,-278.6,0.4,0,,,,top_hold_buffers.rst
top-22,da240dc,psr_top,sign-off slack and clocks after the two-round routed ECO (repair after the tree to a 5 ps hold margin),8.2,0,2.5,0,,,,top_hold_buffers.rst
lane-eco-a-1,b74ffc5,psr_lane,ECO a change on the routed base (equivalence passed and the route stopped on DRT-1231 at net3026),,,,,,,,eco_psr_lane.rst
lane-eco-a-2,b74ffc5,psr_lane,ECO a change with its seven nets and the 97 scan enable nets rerouted (stopped by hand in detailed route),,,,,,,,eco_psr_lane.rst
lane-eco-a-3,b74ffc5,psr_lane,ECO a route with its seven nets and the 97 scan enable nets (stopped on DRT-1231 at g_row[12].row[14]/D in the third pass),,,,,,,,eco_psr_lane.rst
lane-eco-a-4,889f886,psr_lane,ECO a route with its seven nets and the 24 nets that end inside an M2 pin (ECO extraction before the repair),25.0,0,8.3,,0,,,eco_psr_lane.rst
lane-eco-a-5,8d2f2c9,psr_lane,ECO a finished with its repair round kept the routed layout: sign-off (FAIL on port_buffers at spare_in[0] and frozen M6/V5),25.0,0,8.3,0,0,3368.0,,eco_psr_lane.rst
lane-eco-a-6,fc8ba3b,psr_lane,ECO a with spare_in[0] buffered: sign-off (SIGNOFF PASS),24.9,0,8.2,0,0,3368.1,,eco_psr_lane.rst
rel-3,da240dc,psr_lane,make signoff from an empty build: sign-off,22.6,0,8.5,0,0,3373.6,,make_signoff.rst
rel-3,da240dc,psr_hash,make signoff from an empty build: sign-off,42.5,0,10.0,0,0,2400.7,,make_signoff.rst
rel-3,da240dc,psr_top,make signoff from an empty build: sign-off,15.4,0,3.3,0,0,2312.5,,make_signoff.rst
hash-eco-b-1,4423a05,psr_hash,ECO b change and route with its repair round on the ECO extraction (sign-off failed port_buffers on spare_in[0] and frozen M6 on _10951_),42.7,0,10.0,,0,,,eco_psr_hash.rst
hash-eco-b-2,3b5d37e,psr_hash,ECO b sign-off with spare_in[0] buffered (SIGNOFF PASS),42.4,0,10.0,0,0,2401.0,,eco_psr_hash.rst
top-eco-ab-1,6537ae6,psr_top,ECO a and b with cones copied gate for gate: ECO extraction before the design round (stopped),-120.6,-23854.4,-1.7,,,,,eco_psr_top.rst
top-eco-ab-2,6537ae6,psr_top,ECO a and b reusing gates in their own pin order (uncommitted trial): ECO extraction before the design round (stopped),-40.7,-1136.8,-1.7,,,,,eco_psr_top.rst
top-eco-ab-3,eb74af2,psr_top,ECO a and b to GDS on the base partitions' views: flow extraction,15.3,0,5.0,,0,,,eco_psr_top.rst
top-eco-ab-3,a6f1018,psr_top,ECO a and b on the base partitions' views: sign-off (FAIL on levels and record),15.3,0,3.4,0,0,2320.6,,eco_psr_top.rst
top-eco-ab-4,52f0095,psr_top,ECO a and b to GDS on the ECO partitions' views: flow extraction,14.8,0,5.0,,0,,,eco_psr_top.rst
top-eco-ab-4,52f0095,psr_top,ECO a and b on the ECO partitions' views: sign-off (SIGNOFF PASS),14.8,0,3.4,0,0,2320.8,,eco_psr_top.rst
eco-trial-1,1be3bdd,psr_lane,ECO steps of make signoff on run rel-3's build: ECO sign-off (SIGNOFF PASS),24.9,0,8.2,0,0,3368.1,,make_signoff.rst
eco-trial-1,1be3bdd,psr_hash,ECO steps of make signoff on run rel-3's build: ECO sign-off (SIGNOFF PASS),42.4,0,10.0,0,0,2401.0,,make_signoff.rst
eco-trial-1,1be3bdd,psr_top,ECO steps of make signoff on run rel-3's build: ECO sign-off (SIGNOFF PASS),14.8,0,3.4,0,0,2320.8,,make_signoff.rst
rel-1.0,ded4829,psr_lane,make signoff from an empty build: sign-off (SIGNOFF PASS),22.6,0,8.5,0,0,3373.6,,make_signoff.rst
rel-1.0,ded4829,psr_lane,make signoff from an empty build: ECO a sign-off (SIGNOFF PASS),24.9,0,8.2,0,0,3368.1,,make_signoff.rst
rel-1.0,ded4829,psr_hash,make signoff from an empty build: sign-off (SIGNOFF PASS),42.5,0,10.0,0,0,2400.7,,make_signoff.rst
rel-1.0,ded4829,psr_hash,make signoff from an empty build: ECO b sign-off (SIGNOFF PASS),42.4,0,10.0,0,0,2401.0,,make_signoff.rst
rel-1.0,ded4829,psr_top,make signoff from an empty build: sign-off (SIGNOFF PASS),15.4,0,3.3,0,0,2312.5,,make_signoff.rst
rel-1.0,ded4829,psr_top,make signoff from an empty build: ECO a and b sign-off (SIGNOFF PASS),14.8,0,3.4,0,0,2320.8,,make_signoff.rst
lane-tree-base,509bb19,psr_lane,clock tree on rel-1.0's placement (tree 3.29 mW),16.9,0,11.9,,,,,partition_clock_tree.rst
lane-tree-derate03,509bb19,psr_lane,clock tree on rel-1.0's placement (tree 2.83 mW),18.1,0,12.0,,,,,partition_clock_tree.rst
lane-tree-tree6f,509bb19,psr_lane,clock tree on rel-1.0's placement (tree 2.07 mW),20.5,0,12.0,,,,,partition_clock_tree.rst
lane-tree-root6f,509bb19,psr_lane,clock tree on rel-1.0's placement (tree 1.58 mW),22.6,0,11.8,,,,,partition_clock_tree.rst
lane-tree-lvt6f,509bb19,psr_lane,clock tree on rel-1.0's placement (tree 1.80 mW),10.7,0,11.7,,,,,partition_clock_tree.rst
hash-tree-0,01b960d,psr_hash,clock tree (218 ps at SS),37.5,0,12.0,,,,,partition_clock_tree.rst
hash-tree-1,01b960d,psr_hash,clock tree (190 ps at SS),45.6,0,12.0,,,,,partition_clock_tree.rst
hash-tree-2,01b960d,psr_hash,clock tree (213 ps at SS),41.4,0,12.0,,,,,partition_clock_tree.rst
top-hb-0,509bb19,psr_top,hold repair after the tree on rel-1.0's clocked top (1991 BUFx2),-0.2,,9.7,,,,,top_hold_buffers.rst
top-hb-1,509bb19,psr_top,hold repair after the tree on rel-1.0's clocked top (1047 HB4xp67),-0.2,,10.0,,,,,top_hold_buffers.rst
top-hb-2,509bb19,psr_top,hold repair after the tree on rel-1.0's clocked top (13985 cells),-0.2,,10.0,,,,,top_hold_buffers.rst
s15,52244ea,psr_lane,sign-off (SIGNOFF PASS; 10.27 mW),31.7,0,9.5,0,0,3388.5,,power_recovery.rst
s15,52244ea,psr_hash,sign-off (SIGNOFF PASS; 5.89 mW),41.1,0,10.8,0,0,2225.3,,power_recovery.rst
hash-eco-b-s15-1,52244ea,psr_hash,ECO b sign-off (SIGNOFF FAIL: refresh on a gated leaf),,,,,,,,eco_psr_hash.rst
hash-eco-b-s15-2,e1e65d8,psr_hash,ECO b sign-off (SIGNOFF PASS),40.4,0,10.1,0,0,2225.7,,eco_psr_hash.rst
lane-eco-a-s15,b0de239,psr_lane,ECO a sign-off (SIGNOFF PASS),32.0,0,9.6,0,0,3382.7,,eco_psr_lane.rst
lane-gate-b,52244ea,psr_lane,clock tree with ICGx4 SLVT SRAM gates three levels up (359 hold cells),18.9,0,12.1,,,,,power_recovery.rst
hash-gate-b,52244ea,psr_hash,clock tree with ICGx4 SLVT SRAM gates three levels up (191 hold cells),42.1,0,12.1,,,,,power_recovery.rst
top-s15-1,eab5d9b,psr_top,routed ECO design round (828 DRC violations; stopped at GRT-0116),,,,0,828,,,top_hold_buffers.rst
top-s15-2,e1e65d8,psr_top,routed ECO design round (2093 DRC violations),,,,0,2093,,,top_hold_buffers.rst
top-s15-2,e1e65d8,psr_top,sign-off (SIGNOFF FAIL: setup; clock slew; slew; goals; 55.45 mW),-15.8,,4.7,0,0,,,top_hold_buffers.rst
top-s15-3,6963e0e,psr_top,sign-off (SIGNOFF FAIL: setup; hold; clock slew; goals; 55.67 mW; 17463 cells),-31.0,,-4.8,0,0,,,top_hold_buffers.rst
top-s16-a,3797df5,psr_top,global route without resistance-aware layers (repair from -184.4 ps over 618 endpoints),-43.7,,0.6,0,,,,top_routing.rst
top-s16-ra,3797df5,psr_top,global route of top-s16-a's clocked database with resistance-aware layers,1.8,0,4.2,0,,,,top_routing.rst
top-s16-a,3797df5,psr_top,sign-off (SIGNOFF FAIL: levels; goals open; 55.50 mW; own 8.53 mW; 15626 cells),14.6,,5.2,0,0,2323.8,,top_routing.rst
top-s16-c,0638c22,psr_top,sign-off (SIGNOFF FAIL: levels; goals open; 54.65 mW; own 7.68 mW; 14146 cells),12.7,,1.9,0,0,2186.2,,top_routing.rst
top-s16-d,0638c22,psr_top,sign-off with chains by distance and inputs-only port buffers (SIGNOFF FAIL: electrical; clocks; levels; 13895 cells),,,,0,,,,top_hold_buffers.rst
top-s16-c-eco,0638c22,psr_top,ECO revision sign-off (SIGNOFF FAIL: slack; electrical; goals open; 54.62 mW; 14212 cells),-3.4,,4.3,0,0,2195.3,,eco_psr_top.rst
top-s16-c,0638c22,psr_top,flat timing (make flat-timing: func SS setup FAIL; hold and shift pass),-108.8,-342.3,6.5,,,,,top_routing.rst
top-s16-e,0638c22,psr_top,global route with a 100 ps max_transition on the partition inputs in the views (14981 cells after the tree),1.8,0,1.9,0,,,,top_routing.rst
top-s16-e,0638c22,psr_top,flat timing with bounded partition input slew (func SS setup FAIL; 15261 cells),-20.3,-29.2,15.1,,,,,top_routing.rst
top-s17-f,aa129cc,psr_top,sign-off on views with input slew tables (SIGNOFF FAIL: clocks port skew 47.83 ps; levels; goals open; own 7.67 mW; 14507 cells),10.6,,5.9,0,0,,,top_routing.rst
top-s17-f,aa129cc,psr_top,flat timing on views without the partitions' derates (func SS setup FAIL; hold and shift pass),-10.6,-33.4,,,,,,top_routing.rst
top-s17-f-eco,aa129cc,psr_top,ECO revision sign-off (SIGNOFF FAIL: frozen; electrical; clocks port skew 47.85 ps),12.1,,,,,,,top_routing.rst
s18,65a68a3,psr_top,make signoff sign-off (SIGNOFF FAIL: clocks port skew 51.3 ps; goals open; 54.71 mW; own 7.73 mW; 14511 cells),13.6,,3.5,0,0,2218.1,,make_signoff.rst
s18,65a68a3,psr_top,ECO revision sign-off in make signoff (SIGNOFF FAIL: frozen list of top-s16-c-eco; clocks port skew 54.0 ps; goals open; 14573 cells),10.5,,1.9,0,0,2227.3,,make_signoff.rst
s18,65a68a3,psr_top,flat timing with derate-corrected views (make flat-timing: pass in both modes),14.7,0,6.7,,,,,make_signoff.rst
s18,65a68a3,psr_top,ECO flat timing (make eco-flat-timing: pass in both modes),10.5,0,6.7,,,,,make_signoff.rst
s19,b04cde5,psr_top,sign-off in make signoff resumed on run s18's partitions (SIGNOFF FAIL: record of top-s16-c since renewed; goals open; 14637 cells; port skew 39.1 ps),15.5,,3.2,0,0,2232.9,,make_signoff.rst
s19,b04cde5,psr_top,ECO revision sign-off in make signoff (SIGNOFF FAIL: record of top-s16-c-eco since renewed; goals open; 14684 cells; frozen with the changes' cells alone),16.0,,3.2,0,0,2239.9,,make_signoff.rst
s19,b04cde5,psr_top,flat timing (make flat-timing: pass in both modes),17.1,0,4.9,,,,,make_signoff.rst
lane8-s19,b04cde5,psr_lane,sign-off at eight threads (SIGNOFF PASS; final DEF identical to run s18's),31.7,,9.5,,0,3388.5,,make_signoff.rst
lane8-s19,b04cde5,psr_lane,ECO a sign-off at eight threads (SIGNOFF PASS; final DEF identical to run s18's),32.0,,9.6,,0,3382.7,,make_signoff.rst
rel-1.1,5deee87,psr_lane,make signoff from an empty build: sign-off (SIGNOFF PASS; also under --release),31.7,0,9.5,0,0,3388.5,,make_signoff.rst
rel-1.1,5deee87,psr_lane,make signoff from an empty build: ECO a sign-off (SIGNOFF PASS; also under --release),32.0,0,9.6,0,0,3382.7,,make_signoff.rst
rel-1.1,5deee87,psr_hash,make signoff from an empty build: sign-off (SIGNOFF PASS; also under --release),41.1,0,10.8,0,0,2225.3,,make_signoff.rst
rel-1.1,5deee87,psr_hash,make signoff from an empty build: ECO b sign-off (SIGNOFF PASS; also under --release),40.4,0,10.1,0,0,2225.7,,make_signoff.rst
rel-1.1,5deee87,psr_top,make signoff from an empty build: sign-off (SIGNOFF OPEN: goals open on the listed cell target; 14637 cells; --release fails on it),15.5,0,3.2,0,0,2232.9,,make_signoff.rst
rel-1.1,5deee87,psr_top,make signoff from an empty build: ECO a and b sign-off (SIGNOFF OPEN: goals open on the listed cell target; 14684 cells),16.0,0,3.2,0,0,2239.9,,make_signoff.rst
rel-1.1,5deee87,psr_top,flat timing (make flat-timing and make eco-flat-timing: pass in both modes; ECO +17.2 / +5.6 ps),17.1,0,4.9,,,,,make_signoff.rst
top-s21-a,9287fd7,psr_top,global route (RTL variant: composer beat as one AND-OR of sixteen entries; GRT-0116; 13244 cells after the tree),,,,1340,,,,top_cells.rst
top-s21-b,9287fd7,psr_top,global route (as top-s21-a with ABC_AREA = 1; GRT-0116; 12854 cells after the tree),,,,1074,,,,top_cells.rst
top-s21-v,9287fd7,psr_top,global placement (GPL_KEEP_OVERFLOW = 0; stopped: 13179 cells placed),,,,,,,,top_cells.rst
top-s21-e,9287fd7,psr_top,final report (ABC_AREA = 1 on the release 1.1 RTL; 13543 placed cells),14.9,0,4.2,0,0,,,top_cells.rst
rel-1.1b,ca74869,psr_lane,make signoff from an empty build: sign-off (SIGNOFF PASS; also under --release; as run rel-1.1),31.7,0,9.5,0,0,3388.5,,make_signoff.rst
rel-1.1b,ca74869,psr_lane,make signoff from an empty build: ECO a sign-off (SIGNOFF PASS; also under --release),32.0,0,9.6,0,0,3382.7,,make_signoff.rst
rel-1.1b,ca74869,psr_hash,make signoff from an empty build: sign-off (SIGNOFF PASS; also under --release; as run rel-1.1),41.1,0,10.8,0,0,2225.3,,make_signoff.rst
rel-1.1b,ca74869,psr_hash,make signoff from an empty build: ECO b sign-off (SIGNOFF PASS; also under --release),40.4,0,10.1,0,0,2225.7,,make_signoff.rst
rel-1.1b,ca74869,psr_top,make signoff from an empty build: sign-off (SIGNOFF FAIL on record alone: figures of run rel-1.1 recorded; 13543 cells; goals pass),14.9,0,4.2,0,0,2141.5,,make_signoff.rst
rel-1.1b,ca74869,psr_top,make signoff from an empty build: ECO a and b revision stopped (DPL-0033 in the design round; fixed in ee008ad),,,,,,,,make_signoff.rst
rel-1.1b,ca74869,psr_top,flat timing (make flat-timing: pass in both modes),16.9,0,6.7,,,,,make_signoff.rst
rel-1.1c,d8c2845,psr_top,sign-off under --release on rel-1.1b's build (SIGNOFF PASS; 13543 cells),14.9,0,4.2,0,0,2141.5,,make_signoff.rst
rel-1.1c,ee008ad,psr_top,ECO a and b revision on rel-1.1b's build (final report; 13622 cells at sign-off),15.1,0,5.7,0,0,2151.6,,make_signoff.rst
rel-1.1c,ee008ad,psr_top,ECO flat timing (make eco-flat-timing: pass in both modes),19.4,0,6.6,,,,,make_signoff.rst
rel-1.1c,f40a9bd,psr_top,ECO a and b sign-off under --release on rel-1.1b's build (SIGNOFF PASS; 13622 cells),15.1,0,5.7,0,0,2151.6,,make_signoff.rst
rel-1.2,8fa93ef,psr_top,sign-off (SIGNOFF FAIL: slack -5.1 ps hold at SS; clock slew 93.0 ps at TT; 15758 cells),13.9,0,-5.1,0,0,2596.7,,make_signoff.rst
rel-1.2b,4e4326d,psr_top,sign-off (SIGNOFF OPEN on the listed cell goal; 15914 cells),13.2,0,5.3,0,0,,,make_signoff.rst
rel-1.2c,6410880,psr_lane,release run sign-off (SIGNOFF PASS; also under --release; 21187 cells),31.7,0,9.5,0,0,3388.5,47.8,make_signoff.rst
rel-1.2c,6410880,psr_hash,release run sign-off (SIGNOFF PASS; also under --release; 14378 cells),40.1,0,11.3,0,0,2290.1,42.2,make_signoff.rst
rel-1.2c,6410880,psr_top,release run sign-off (SIGNOFF OPEN on the listed cell goal; 15914 cells),13.2,0,5.3,0,0,2617.2,,make_signoff.rst
rel-1.2c,6410880,psr_top,release run flat timing (make flat-timing: pass in both modes),16.9,0,6.5,,,,,make_signoff.rst
rel-1.2c,c33f2d5,psr_top,ECO a and b sign-off after the shorts stage (SIGNOFF OPEN on the listed cell and own-power goals; 16057 cells),12.1,0,5.1,0,0,2633.5,,make_signoff.rst
rel-1.2c,c33f2d5,psr_top,ECO flat timing (make eco-flat-timing: pass in both modes),17.1,0,6.5,,,,,make_signoff.rst
rel-1.3a,ae8a67b,psr_hash,make signoff from an empty build: to GDS (5497 s; then signoff run: SIGNOFF PASS; 30 passed; record as run rel-1.2c; ECO b: SIGNOFF PASS),,,,,,,,top_cells.rst
rel-1.3a,ae8a67b,psr_lane,make signoff from an empty build: to GDS (7904 s; then signoff run: SIGNOFF PASS; 30 passed; record as run rel-1.2c; ECO a: SIGNOFF PASS),,,,,,,,top_cells.rst
rel-1.3a,ae8a67b,psr_top,global route (four answer entries a lane; 13571 cells),0.4,,-3.2,,,,,top_cells.rst
rel-1.3a,ae8a67b,psr_top,sign-off with --record (SIGNOFF FAIL: port skew 51.35 ps at FF; levels before the partitions' runs; 13781 cells; goals pass),10.9,0,5.2,0,0,2157.1,,top_cells.rst
rel-1.3a,ae8a67b,psr_top,ECO a and b revision: sign-off of the record's checks with --record (port skew 51.44 ps at FF; 13864 cells),13.0,0,5.2,0,,2166.9,,top_cells.rst
rel-1.3a,816f682,psr_top,tree stage again on rel-1.3a's placement with RVT and LVT tap pads (13226 cells; 1010 hold buffers; no route),,,,,,,,top_cells.rst
rel-1.3b,185f863,psr_hash,make signoff from an empty build: to GDS (6279 s; signoff run: SIGNOFF PASS; 30 passed; ECO b: SIGNOFF PASS),,,,,,,,eco_psr_top.rst
rel-1.3b,185f863,psr_lane,make signoff from an empty build: to GDS (9002 s; signoff run: SIGNOFF PASS; 30 passed; ECO a: SIGNOFF PASS),,,,,,,,eco_psr_top.rst
rel-1.3b,3ab188d,psr_top,make signoff from an empty build (base top's ECO stages on the repair script of 3ab188d): SIGNOFF PASS; 32 passed; 13452 cells; port skew 26.2 ps at SS,10.9,0,5.3,0,0,2125.0,,eco_psr_top.rst
rel-1.3b,3ab188d,psr_top,ECO a and b revision (frozen list of c52008f): signoff run --only frozen and electrical: frozen 9 of 9; slew 0.4188 ns at SS on slew_mend_06840/A,,,,,,,,eco_psr_top.rst
rel-1.3b-t3,3cfaada,psr_top,ECO a and b revision on rel-1.3b's base top and ECO partitions: signoff run --release: SIGNOFF PASS; 32 passed; 13560 cells; worst slew 0.2492 ns at SS,12.5,0,5.4,0,0,2137.7,,eco_psr_top.rst
rel-1.3c,3cfaada,psr_lane,release run: make signoff from an empty build: to GDS (8824 s; SIGNOFF PASS; 30 passed; also under --release; 21187 cells),31.7,0,9.5,0,0,3388.5,47.8,make_signoff.rst
rel-1.3c,3cfaada,psr_hash,release run: make signoff from an empty build: to GDS (6147 s; SIGNOFF PASS; 30 passed; also under --release; 14378 cells),40.1,0,11.3,0,0,2290.1,42.2,make_signoff.rst
rel-1.3c,3cfaada,psr_lane,release run: ECO a (5348 s; SIGNOFF PASS; 30 passed; also under --release; 21145 cells),32.0,0,9.6,0,0,3382.7,,make_signoff.rst
rel-1.3c,3cfaada,psr_hash,release run: ECO b (8153 s; SIGNOFF PASS; 30 passed; also under --release; 14379 cells),40.9,0,11.3,0,0,2290.5,,make_signoff.rst
rel-1.3c,3cfaada,psr_top,release run: to GDS (7868 s; SIGNOFF PASS; 32 passed; also under --release; 13452 cells; own cells 8.00 mW; port skew 26.2 ps at SS),10.9,0,5.3,0,0,2125.0,,make_signoff.rst
rel-1.3c,3cfaada,psr_top,release run: ECO a and b (4817 s; SIGNOFF PASS; 32 passed; also under --release; 13560 cells; own cells 8.02 mW; worst slew 0.2492 ns at SS),12.5,0,5.4,0,0,2137.7,,make_signoff.rst
