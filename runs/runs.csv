run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2
A1,scan_lane,5_1_grt (5_2_route stopped DRT-0073),18.9,0,15.0,0,,3460.7
A1,bitmap_merge,5_1_grt (5_2_route stopped DRT-0073),46.3,0,15.0,0,,2130.1
A2,scan_lane,4_1_cts (5_1_grt stopped on overflow),,,,1,,
A2,bitmap_merge,5_2_route (extraction stopped RCX-0577),,,,0,1815,
A3,scan_lane,5_2_route,31.4,0,9.9,0,0,3496.0
A3,bitmap_merge,5_2_route,49.8,0,9.8,0,0,2139.3
A4,scan_lane,final,20.1,0,13.3,0,0,3558.1
A4,bitmap_merge,final,29.5,0,10.4,0,0,2769.1
A5,scan_lane,4_1_cts (5_1_grt stopped on overflow),,,,1,,
A5,bitmap_merge,5_2_route (extraction stopped RCX-0577),,,,0,63,
A6,scan_lane,final,15.7,0,12.5,0,0,3583.8
A6,bitmap_merge,final,30.7,0,12.0,0,0,2759.3
T2,zone_scan,4_1_cts,33.7,0,-13518.1,,,4225.7
T3,zone_scan,4_1_cts,28.9,0,-13529.0,,,4217.5
T4,zone_scan,4_1_cts,21.0,0,-13632.4,,,4258.0
T6,zone_scan,4_1_cts (stopped RSZ-0060 at the 40% buffer cap),,,,,,
T7,zone_scan,4_1_cts (5_1_grt stopped on overflow),0.9,0,-13601.9,31,,4716.0
T8,zone_scan,4_1_cts (5_1_grt stopped on overflow),5.2,0,-13589.5,1,,4641.5
A7,scan_lane,final,27.6,0,12.0,0,0,3583.4
A7,bitmap_merge,final,28.2,0,12.1,0,0,2768.8
T9,zone_scan,4_1_cts (5_1_grt stopped on overflow),1.5,0,-13577.9,8,,4657.8
T10,zone_scan,5_1_grt,-40.1,-1832.2,-13607.4,0,,5585.7
T10,zone_scan,final,19.7,0,8.3 (without the 1210 constraint ends; -13609.7 with them),0,0,5663.6
T11,zone_scan,5_1_grt (stopped on one M4 edge at 15 of 14 tracks),-0.1,-0.1,10.0,1,,5676.8
T12,zone_scan,final,14.2,0,8.2,0,0,5676.8
P1,scan_lane,final (clean folder; SIGNOFF PASS),43.7,0,14.0,0,0,3583.4
P2,scan_lane,final (clean folder rebuilt; SIGNOFF PASS again),43.7,0,14.0,0,0,3583.4
P3,bitmap_merge,final (clean folder; SIGNOFF PASS again),43.7,0,12.5,0,0,2801.1
T13,zone_scan,final (scan pins at chain ends; fetch gate pads; memory clock buffers),10.6,0,10.3,0,0,5803.7
T14,zone_scan,final (flow times scan data at 1 GHz),6.9,0,10.1,0,0,6014.8
T15,zone_scan,final (flow setup margin 15 ps; not kept),-2.0,-2.0,8.3,0,0,5601.2
T16,zone_scan,final (flow ports 10 ps tighter for setup),8.1,0,6.7,0,0,5641.5
C1,scan_lane,final (outline 128 x 96 um),28.0,0,10.6,0,0,3490.9
C1,bitmap_merge,final (outline 106 x 96 um),32.2,0,12.1,0,0,2806.7
C1,zone_scan,final (far copies at their loads; flow times page data at 550 ps and bitmap outputs at 500 ps),0.8,0,-60.7,0,0,5821.5
C2,zone_scan,5_1_grt stopped on overflow (37 edges at the page pins; flow port references per scene; not kept),,,,37,,
C3,zone_scan,5_1_grt stopped on overflow (HB delay cells; hclk's trunk copies under the trunk's rule),,,,39,,
C4,zone_scan,5_1_grt stopped on overflow (C3 with page data back at 450 ps),,,,16,,
C5,zone_scan,5_1_grt (C4 without HB cells; cfg_far_data -448.9 ps behind its enable multiplexer left at the source),-448.9,-30178.0,1.3,0,,6073.7
C6,zone_scan,final (merge 102 um with clock gates; enable multiplexers moved with far copies; routed timing on sign-off's extraction; HB cells; bmp_tready 450 ps in the flow),-58.9,-79.7,8.2,0,0,5291.0
C7,zone_scan,5_1_grt stopped on overflow (C6 with hclk 40 ps after clk),,,,6,,
C8,zone_scan,5_1_grt (C7 without HB cells; stopped before routing),-61.7,-4803.3,-9.8,0,,6049.5
C9,zone_scan,final (C8 with the partitions' insertion midway between corners),11.7,0,-4.0,0,0,5629.1
E1,zone_scan_eco,final (late change ECO on the routed top),-10.6,-51.0,0.9,1,0,5631.6
C10,zone_scan,final (C9 with an M7 strap over the middle of u_merge for sign-off's IR drop),-0.3,-0.3,-8.7,0,0,5824.0
E2,zone_scan_eco,final (ECO on C9 as written for the earlier base; 2130 cells changed, 4.83%),-56.5,,-4.6,0,0,
E3,zone_scan_eco,eco_4 stopped (C9; without the trunk step and the first setup repair; hold repair reached its buffer cap RSZ-0060),,,,,,
E4,zone_scan_eco,eco_4 stopped (C9; without the trunk step; RSZ-0060),,,,,,
E5,zone_scan_eco,eco_4 stopped (C9; without the trunk step and the second sizing; RSZ-0060),,,,,,
E6,zone_scan_eco,final (C10; hold repair may take setup from late port paths; without the second sizing; 257 cells changed),-76.6,,1.5,0,0,
E7,zone_scan_eco,final (C10; E6 with the second sizing; 858 cells changed, 1.85%),-76.0,,2.2,0,0,
C11,zone_scan,final (C10 with M7 straps every 5.4 um for sign-off's IR drop at the header FIFO memories),5.0,0,5.9,0,0,5655.1
E8,zone_scan_eco,final (C11; 1490 cells changed, 3.33%; 895 hold buffers at a 2 ps margin on the extracted wires),-7.7,,2.0,0,0,
E9,zone_scan_eco,final (C11; no hold margin on the extracted wires; 1330 cells changed, 2.97%),-5.2,,0.1,0,0,
E10a,zone_scan_eco,final (C11; E9 with hold buffers taken off port fanout branches at a 5 ps hold floor: none came off, one refused by repair; result as E9),-5.2,,0.1,0,0,
E10,zone_scan_eco,final (C11; branch hold buffers taken off at the extracted-round hold margin of 0: 11 off; 1295 cells changed, 2.89%),-2.3,,0.4,0,0,
R1,scan_lane,final (release 1.0, commit db30765, clean checkout; SIGNOFF PASS; slack and area from sign-off),37.5,0,9.7,0,0,3490.9
R1,bitmap_merge,final (release 1.0, commit db30765, clean checkout; SIGNOFF PASS; slack and area from sign-off),36.1,0,7.3,0,0,2663.0
R1,zone_scan,final (release 1.0, commit db30765, clean checkout; final DEF equal to C11; SIGNOFF OPEN on goals; slack and area from sign-off),7.8,0,6.9,0,0,5655.1
R1,zone_scan_eco,final (release 1.0, commit db30765, clean checkout; final DEF equal to E10; SIGNOFF OPEN on goals; slack and area from sign-off),0.7,0,5.9,0,0,5677.0
V1,zone_scan_eco,eco second round stopped (W1 base; hold repair without leave to break setup in both rounds; stopped at the repair's buffer cap),,,,,,
V2,zone_scan_eco,eco second round stopped (W1 base; hold repair without leave to break setup in the second round; stopped at the repair's buffer cap),,,,,,
V3,zone_scan_eco,final (W1 base; hold pads ahead of shared D pins with 40 ps of setup room; ECO's own timing),-32.7,-899.3,-0.5,,,5788.3
V4,zone_scan_eco,final (W1 base; V3 with port path resizing down to a hold floor of 0 ps; ECO's own timing),-31.0,-474.9,-0.9,,,5744.0
V5,zone_scan_eco,final (W1 base; V4 with a third round; ECO's own timing),-43.2,-456.3,0.0,,,5746.4
V6,zone_scan_eco,final (W1 base; V4 with hold misses mended by slower buffers on their own paths; ECO's own timing),-11.2,-493.2,-0.2,,,5745.3
V7,zone_scan_eco,final (W1 base; V6 with resizing down to a hold floor of -20 ps; ECO's own timing),-28.6,-1062.0,-1.2,,,5754.9
V8,zone_scan_eco,final (W1 base; V7 with a third round; 1048 hold buffers added there; ECO's own timing),-15.4,-529.1,-1.1,,,5852.4
V9,zone_scan_eco,final (W1 base; V6 with failing page ends' own cells resized; ECO's own timing),-12.5,-257.0,-0.7,,,5761.0
V10,zone_scan_eco,final (W1 base; V9 with a third round of the same; ECO's own timing),-19.5,-407.9,-0.8,,,5764.0
V11,zone_scan_eco,final (W1 base; V6 with threshold swaps on the routed wires; ECO's own timing),-10.3,-242.2,-0.5,,,5745.3
V12,zone_scan_eco,final (W1 base; V11 with end hold buffers moved to hold branches: none qualified; ECO's own timing),-10.3,-242.2,-0.5,,,5745.3
V13,zone_scan_eco,final (W1 base; V11 with the first round's setup repair at 10 ps and its last gasp; ECO's own timing),-9.1,-161.5,-0.9,,,5745.3
V14,zone_scan_eco,final (W1 base; V11 with hold buffers taken off up to 80 ps of setup in the first round; ECO's own timing),-10.3,-242.2,-0.5,,,5745.3
W1,scan_lane,final (branch first-word-decode at 61ace70 and 3a8201b; clean clone; SIGNOFF PASS; slack and area from sign-off),46.1,0,10.5,0,0,3681.7
W1,bitmap_merge,final (branch first-word-decode; layout as release 1.0; SIGNOFF PASS; slack and area from sign-off),36.1,0,7.3,0,0,2663.0
W1,zone_scan,final (branch first-word-decode; every check passes, goals met; SIGNOFF FAIL on the stale pending row only; slack and area from sign-off),5.4,0,7.9,0,0,5753.8
W1,zone_scan_eco,final (branch first-word-decode; ECO as committed; slack fails in sign-off: page_tvalid to port_data[27]; 193 ends miss; setup from sign-off; hold and area from the ECO's own timing),-35.6,-1366.0,-0.2,,,5788.3
V11r,zone_scan_eco,final (release base C11; variant V11; ECO's own timing; not kept),-5.1,-9.3,-1.7,,,5617.8
V13r,zone_scan_eco,final (release base C11; variant V13; ECO's own timing; not kept),-3.7,-7.0,-1.9,,,5618.9
W2,zone_scan,final (branch first-word-decode at 6ea46ee; lanes as W1; LVT setting for the page port registers undone by placement repair; flow figures),4.6,0,2.5,,,5689.9
W2,zone_scan_eco,final (W2 base; ECO as committed; ECO's own timing),-121.8,-15900.4,-0.2,,,5995.2
V11w,zone_scan_eco,final (W2 base; variant V11; ECO's own timing),-77.9,-12496.5,-2.1,,,5958.3
V13w,zone_scan_eco,final (W2 base; variant V13; ECO's own timing),-76.1,-12243.8,-2.6,,,5930.5
W3,scan_lane,final (branch free-port-capture at 5790dd3; clean clone; lane as W1; SIGNOFF PASS; flow figures),40.8,0,13.2,0,,3681.7
W3,zone_scan,final (page port registers without load enable; flow figures; sign-off stopped during the merge's run once the ECO had failed),3.6,0,5.4,0,,5600.1
W3,zone_scan_eco,final (W3 base; ECO as committed; page_tdata[200] to port_data[200]; ECO's own timing),-31.7,-755.0,-0.4,,,5589.3
W4,zone_scan,final (W3 and the flow's page budget at 550 ps; bmp_tready and hdr_tvalid miss at the flow's 410 ps; page hold -4.9 ps; flow figures),-19.6,-47.5,-4.9,0,,5781.1
W4,zone_scan_eco,final (W4 base; ECO as committed; ECO's own timing),4.9,0,0.4,,,5784.8
E1,zone_scan,final (W4 and LVT buffers for repair behind the tree; hold miss on clk to hclk status copies; flow figures; final DEF equal to RC3's),-0.1,-0.1,-5.7,0,,5844.3
E1,zone_scan_eco,final (E1 base; ECO as committed; 483 cells changed (1.03%); ECO's own timing),3.8,0,3.9,,,5859.6
RC3,scan_lane,final (commit 6e490c7; clean clone; SIGNOFF PASS; slack and area from sign-off),46.1,0,10.5,0,0,3681.7
RC3,bitmap_merge,final (SIGNOFF PASS; slack and area from sign-off),36.1,0,7.3,0,0,2663.0
RC3,zone_scan,final (SIGNOFF PASS; final DEF equal to E1's; slack and area from sign-off),7.7,0,4.9,0,0,5844.3
RC3,zone_scan_eco,final (SIGNOFF PASS; 483 cells changed (1.03%); slack from sign-off),9.2,0,6.8,,0,5859.6
RC4,scan_lane,final (commit 662807a; clean clone; make signoff; SIGNOFF PASS; final DEF equal to RC3's; slack and area from sign-off),46.1,0,10.5,0,0,3681.7
RC4,bitmap_merge,final (SIGNOFF PASS; slack and area from sign-off),36.1,0,7.3,0,0,2663.0
RC4,zone_scan,final (SIGNOFF PASS; release 1.1; slack and area from sign-off),7.7,0,4.9,0,0,5844.3
RC4,zone_scan_eco,final (SIGNOFF PASS; 483 cells changed (1.03%); slack from sign-off),9.2,0,6.8,,0,5859.6
X1,zone_scan,final (commit cdfa4a4 with the crossings cut in every mode; partitions of RC4; 5,380 hold cells; sign-off slack +11.0/+9.3 ps; flow's figures),4.5,0,6.8,0,,4966.9
XB,zone_scan,final (X1 with the LVT delay cells free for every repair after the tree; 2,528 hold cells; sign-off slack +16.6/+4.6 ps; flow's figures),8.7,0,1.5,0,,4627.1
X2,zone_scan,final (commit efe25ee; XB with 20 ps more hold between the trees in the flow; -36.4 ps at global route; not kept; flow's figures),5.1,0,2.4,0,,4756.4
X3,zone_scan,final (commit d0b945d without that margin; 2,275 hold cells; sign-off setup -5.7 ps at bmp_tready behind an HB1xp67 slew buffer; not kept; flow's figures),-14.5,-14.5,2.7,0,,4609.1
X4,zone_scan,final (commit 596f643; delay cells for hold repair alone; 4,174 hold cells; sign-off slack +15.7/+4.9 ps; flow's figures),3.7,0,2.3,0,,4722.9
X4,zone_scan_eco,final (commit 16b7979, ECO hold floor of 8 ps for unbuffering; sign-off slack +11.4/+5.0 ps; ECO's own figures),5.8,0,2.2,,,4718.1
RC5,scan_lane,final (commit 66f0998; clean clone; make signoff; SIGNOFF PASS; final DEF equal to RC4's; slack and area from sign-off),46.1,0,10.5,0,0,3681.7
RC5,bitmap_merge,final (SIGNOFF PASS; final DEF equal to RC4's; slack and area from sign-off),36.1,0,7.3,0,0,2663.0
RC5,zone_scan,final (SIGNOFF PASS; release 1.2; final DEF equal to X4's; 4,174 hold cells; slack and area from sign-off),15.7,0,4.9,0,0,4722.9
RC5,zone_scan_eco,final (SIGNOFF PASS; 105 cells changed (0.29%); 4,036 hold cells; slack and area from sign-off),11.4,0,5.0,,0,4718.1
S1,scan_lane,final (spares legalized with the level's cells free; flow figures),31.6,0,13.3,0,,3735.5
S1,bitmap_merge,final (spares legalized with the level's cells free; flow figures),44.6,0,13.6,0,,2732.8
S2,scan_lane,final (level's cells locked while the spares are legalized; flow figures),42.6,0,12.5,0,,3738.6
S2,bitmap_merge,final (level's cells locked while the spares are legalized; flow figures),32.8,0,13.5,0,,2699.2
S2,zone_scan,final (57 spare groups; a clock buffer 37.2 um from a spare; flow figures),9.4,0,5.2,0,,4728.0
RC6,scan_lane,final (commit edc304d; clean clone; make signoff; SIGNOFF PASS; release 1.3; 360 spares; slack and area from sign-off),49.6,0,12.5,0,0,3738.6
RC6,bitmap_merge,final (SIGNOFF PASS; 270 spares; slack and area from sign-off),34.4,0,13.5,0,0,2699.2
RC6,zone_scan,final (SIGNOFF PASS; release 1.3; 59 spare groups; 2,146 hold cells; slack and area from sign-off),34.2,0,7.3,0,0,4648.6
RC6,zone_scan_eco,final (SIGNOFF PASS; 94 cells changed (0.27%); 2,029 hold cells; slack and area from sign-off),11.5,0,7.1,,0,4646.0
M1,scan_lane_metal,final (gate at the flags' D pins: INV and AOI21 spares; flow figures; not kept),27.2,0,13.3,0,,3735.5
M4,scan_lane_metal,final (load terms masked by !beat_awaiting; sign-off equiv failed on 2 registers; not kept),42.6,0,12.5,0,,3738.6
M5,scan_lane_metal,final (beat_awaiting out of both cones; frozen failed on V4 and M5; not kept),42.6,0,12.5,0,,3738.6
RC7,scan_lane_metal,final (commit a2d29a2; clean clone; make signoff; SIGNOFF PASS; release 1.4; 5 spare gates and 1 tie cell; slack and area from sign-off),49.6,0,12.5,0,0,3738.6
RC7,bitmap_merge,final (SIGNOFF PASS; release 1.3's layout rebuilt; slack and area from sign-off),34.4,0,13.5,0,0,2699.2
RC7,zone_scan,final (SIGNOFF PASS with the changed lane; release 1.3's layout; slack and area from sign-off),34.2,0,7.3,0,0,4648.6
RC7,zone_scan_eco,final (SIGNOFF PASS with the changed lane; release 1.3's layout; slack and area from sign-off),11.5,0,7.1,,0,4646.0
D1,scan_lane,final (commit 07f0158; make signoff in the working folder; SIGNOFF FAIL on gatesim: two scheduler assertions fired from a random start),35.5,0,12.6,0,0,3726.7
D1,bitmap_merge,final (as scan_lane; layout equal to release 1.4's),34.4,0,13.5,0,0,2699.2
D1,zone_scan,final (SIGNOFF FAIL: hold -1.0 ps at bmp_tready to u_output/count[3]; chains 1395 over the plan's 1382),20.3,0,-1.0,0,0,4956.1
D1,zone_scan_eco,final (SIGNOFF FAIL on levels only),18.1,0,2.8,,0,4952.0
H1,zone_scan,final (commit 5d7be66; hold swap after the routed repair; sign-off slack check only),18.7,0,2.0,0,,
H2,zone_scan,final (commit e6e0ec3; ports at release 1.4's places; sign-off slack check only),23.8,0,6.3,0,,4780.7
RC8,all,stopped in the lane's sign-off after 48 minutes (commit 9f691e4; bench builds of 15 to 22 minutes),,,,,,
RC9,scan_lane,final (commit bb4e799; clean clone; make signoff; SIGNOFF PASS; release 1.5; slack and area from sign-off),35.5,0,12.6,0,0,3726.7
RC9,bitmap_merge,final (SIGNOFF PASS; layout equal to release 1.4's; slack and area from sign-off),34.4,0,13.5,0,0,2699.2
RC9,zone_scan,final (SIGNOFF PASS; ports at release 1.4's places; slack and area from sign-off),23.8,0,6.3,0,0,4780.7
RC9,zone_scan_eco,final (SIGNOFF PASS; 154 cells changed (0.43%); slack and area from sign-off),22.9,0,4.7,,0,4786.8
RC10,scan_lane,final (commit 863c0df; clean clone; make signoff; SIGNOFF PASS; layout equal to RC9's; slack and area from sign-off),35.5,0,12.6,0,0,3726.7
RC10,bitmap_merge,final (SIGNOFF PASS; layout equal to RC9's; slack and area from sign-off),34.4,0,13.5,0,0,2699.2
RC10,zone_scan,final (SIGNOFF PASS; layout equal to RC9's; branches 455 of 455; slack and area from sign-off),23.8,0,6.3,0,0,4780.7
RC10,zone_scan_eco,final (SIGNOFF PASS; layout equal to RC9's; slack and area from sign-off),22.9,0,4.7,,0,4786.8
