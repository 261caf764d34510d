run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_scan,hold_sram,hold_crossing,hold_other
lane-r1,idx_lane,detailed placement,69.8,0,-4.6,-,-,7630,-,-,-,-,-
lane-r2,idx_lane,detailed placement,76.9,0,-8.0,-,-,7648,18721,-,-,-,-
top-r0,bikaner_idx,synthesis,-227,-,-,-,-,-,23273,-,-,-,-
top-r1,bikaner_idx,synthesis,-4,-,-,-,-,5559,22906,-,-,-,-
lane-r3,idx_lane,detailed placement,73.6,0,-7.2,-,-,7761,19133,-,-,-,-
lane-r4,idx_lane,detailed placement,75.1,0,-7.9,-,-,8131,22538,-,-,-,-
lane-r5,idx_lane,detailed placement,49.1,0,-6.3,-,-,8132,22413,-,-,-,-
top-r2,bikaner_idx,synthesis,-3,-,-,-,-,5623,23488,-,-,-,-
lane-r6,idx_lane,final,85.9,0,12.0,0,0,8367,25401,-,-,-,-
lane-r7,idx_lane,final,92.0,0,11.8,0,0,8367,25400,-,-,-,-
lane-r8,idx_lane,final,66.9,0,18.1,0,0,8413,26020,-,-,-,-
top-g1,bikaner_idx,global route,-839.8,-139132.5,-452.2,4947,-,-,-,-,-,-,-
top-g2,bikaner_idx,global route,3.2,0,15.0,1700,-,-,-,-,-,-,-
top-g8,bikaner_idx,global route,-34.5,-98.9,15.0,84,-,-,-,-,-,-,-
top-g12,bikaner_idx,global route,-84.0,-253.5,12.7,394,-,75647,-,-,-,-,-
top-r1,bikaner_idx,final,-7.3,-8.9,10.9,-,1005,75647,51304,-,-,-,-
lane-r9,idx_lane,final,36.8,0,10.7,0,0,8380,-,-,-,-,-
lane-r10,idx_lane,final,81.3,0,10.1,0,0,8378,25878,1910,416,0,363
top-r2,bikaner_idx,final,12.9,0,5.4,3,4,6201,-,-,-,-,-
top-r3,bikaner_idx,final,54.0,0,3.9,0,0,6199,-,3500,377,1882,967
eco-r1,bikaner_idx,final,54.5,0,4.0,-,0,6200,-,-,-,-,-
lane-r11,idx_lane,final,65.1,0,15.0,-,0,8303,24486,206,641,0,417
top-r4,bikaner_idx,final,25.7,0,5.3,0,0,6209,38808,170,108,8,322
eco-r2,bikaner_idx,final,25.1,0,6.5,-,0,6204,38699,170,108,8,262
top-r5,bikaner_idx,final,61.5,0,10.7,0,0,6058,39684,217,202,383,605
eco-r3,bikaner_idx,final,21.2,0,4.5,-,0,6054,39599,-,-,-,-
top-r6,bikaner_idx,final,45.4,0,9.3,4,0,6643,43330,211,196,12,414
eco-r4,bikaner_idx,final,33.7,0,10.3,-,0,6642,43277,-,-,-,-
top-r7,bikaner_idx,final,52.2,0,-,6,-,-,-,181,179,2,427
top-r8,bikaner_idx,final,-,-,-,0,-,-,-,-,-,-,-
top-r9,bikaner_idx,global route,-6.3,-6.7,10.4,2,-,-,-,-,-,-,-
top-r10,bikaner_idx,final,-,-,-,3,-,-,-,188,181,61,279
top-r11,bikaner_idx,final,-,-,-,1,-,-,-,189,180,40,281
top-r12,bikaner_idx,final,44.9,0,3.7,0,0,6822,43282,186,180,19,281
eco-r5,bikaner_idx,final,32.5,0,8.6,0,0,6819,-,186,180,19,272
top-r13,bikaner_idx,final,46.1,0,7.3,0,0,-,43406,250,196,14,333
eco-r6,bikaner_idx,final,45.9,0,10.8,1,0,-,43239,250,196,14,309
