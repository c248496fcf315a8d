run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,utilization_pct,record
place_01,f255760,detailed placement,-409.7,-23704.2,-14.7,0.100,,13941,96969,50.7,place_01.rst
place_02,98a4800,detailed placement,65.2,0.0,-15.4,0.099,,13063,88080,49.0,place_02.rst
place_03,e51fa9d,detailed placement,106.5,0.0,-15.1,0.100,,13141,88758,49.2,
place_04,cf510b1 with uncommitted RTL edits,detailed placement,-40.9,-1919.0,-15.6,0.098,,13366,92608,49.6,place_04.rst
place_05,0fc370a,detailed placement,30.0,0.0,-15.3,0.099,,12162,75697,50.4,place_05.rst
place_06,f211e98 with the reset synchronizer of f67b4a6,detailed placement,94.5,0.0,-15.2,,,11709,77213,49.6,place_06.rst
place_07,f211e98 with the reset synchronizer of f67b4a6,detailed placement,30.7,0.0,-15.0,0.100,,11725,77400,49.6,route_01.rst
grt_01,f211e98 with the reset synchronizer of f67b4a6,global route,62.7,0.0,10.1,436,,,92133,,route_01.rst
route_01,f211e98 with the reset synchronizer of f67b4a6,detailed route,,,,8,2964,,,,route_01.rst
route_02,f211e98 with the reset synchronizer of f67b4a6,detailed route,,,,4,390,,,,route_01.rst
route_03,f211e98 with the reset synchronizer of f67b4a6,detailed route,,,,11,763,,,,route_01.rst
route_04,f211e98 with the reset synchronizer of f67b4a6,detailed route,,,,2,691,,,,route_01.rst
route_05,f211e98 with the reset synchronizer of f67b4a6,detailed route,,,,6,55,,,,route_01.rst
route_06,f211e98 with the reset synchronizer of f67b4a6,final,40.8,0.0,-2.7,5,0,,,,route_01.rst
route_07,f211e98 with the reset synchronizer of f67b4a6,final,49.4,0.0,5.0,2,0,12894,83063,47,route_01.rst
route_08,f211e98 with the reset synchronizer of f67b4a6,detailed route,55.4,0.0,10.0,1,36,,88205,,route_01.rst
signoff_01,3ed8fa8,whole sign-off,109.6,0.0,4.9,,0,12606,82382,47.0,signoff_01.rst
route_09,3ed8fa8 with a clock buffer at each macro,sign-off of clocks slack and electrical,83.9,0.0,-6.4,1,0,12830,82481,47.0,route_09.rst
route_10,3ed8fa8 with a clock buffer at each macro and a hold margin of 20 ps,sign-off of clocks slack and electrical,101.0,0.0,12.6,1,0,13545,91084,48.5,route_09.rst
route_11,0d13e86,sign-off of clocks slack and electrical,95.6,0.0,3.5,1,0,12913,83444,47.2,route_09.rst
signoff_02,e57b9a9,whole sign-off,95.6,0.0,3.5,,0,12703,83444,47.2,signoff_02.rst
grid_01,9649e8d with M8 and M9 straps every 5.4 um,sign-off of ir grid and drc,65.8,0.0,3.4,,0,,,,grid_01.rst
route_12,a4a3a6a,detailed route,,,,3,63,12963,,,route_12.rst
route_13,a4a3a6a with the padding of 1cc4b35,final,75.6,0.0,7.0,1,0,12847,,,route_12.rst
signoff_03,1cc4b35,whole sign-off,90.4,0.0,6.0,,0,12638,83108,47.0,signoff_03.rst
signoff_04,fefc7cf,whole sign-off,90.4,0.0,6.0,,0,12638,83108,47.0,signoff_04.rst
signoff_05,2635056,whole sign-off,98.2,0.0,4.3,,0,12730,83819,47.0,signoff_05.rst
eco_02,2635056,whole sign-off (ECO),90.0,0.0,7.9,,0,12740,83940,47.0,eco_02.rst
release_1_0,3af228a,release sign-off (both levels),98.2,0.0,4.3,,0,12730,83819,47.0,release_1_0.rst
grade_01,62b84ac,whole sign-off (svu_1g on the grid of svu),30.8,0.0,5.9,,0,13003,87460,,grade_01.rst
grade_02,c2d26b3,whole sign-off (svu_1g with the register-file grid),38.4,0.0,7.7,,0,12976,87283,,grade_02.rst
grade_03,31a1fde,whole sign-off (svu_1g after its ECO stage),33.6,0.0,1.1,,0,12832,85584,,grade_03.rst
signoff_06,6cbfb5d,whole sign-off (svu on the shared constraints),98.2,0.0,4.3,,0,12730,83819,47.0,signoff_06.rst
release_1_1,d073231,release sign-off (three levels; svu_1g figures),33.6,0.0,1.1,,0,12832,85584,,release_1_1.rst
b16_01,b0b068f,routed layout of svu_b16 at 334.8 x 167.4 um (flow report; outline sizing),100.5,0.0,9.1,1,0,13644,92630,52.9,b16_01.rst
b16_02,b0b068f,routed layout of svu_b16 at the fixed 340.2 x 170.1 um (flow report),112.1,0.0,5.7,1,0,13670,92716,51.3,b16_02.rst
b16_ir,b0b068f,power and IR of svu_b16 (--only power and ir; placed DEF refused),,,,,,,,,b16_02.rst
b16_03,cf7565f,whole sign-off (svu_b16),124.4,0.0,6.6,,0,13670,92716,51.3,b16_03.rst
b16_04,e3bbc2a,make signoff from a clean checkout (four levels; svu_b16 figures),124.4,0.0,6.6,,0,13670,92716,51.3,b16_04.rst
release_1_2_first,8e87b5f,make signoff --release from a clean clone (four levels PASS; exit 2 at the power table step; svu_b16 figures),124.4,0.0,6.6,,0,13670,92716,51.3,release_1_2.rst
release_1_2,af705f6,make signoff --release from a clean clone (four levels PASS; exit 0; svu_b16 figures),124.4,0.0,6.6,,0,13670,92716,51.3,release_1_2.rst
lp_01,3957e0f,routed svu_lp; sign-off power slack electrical (macro clock gates),76.6,0.0,-1.0,,,,,,lp_01.rst
lp_02,1e1e3a0,routed svu_lp; sign-off power slack electrical (register gates),108.7,0.0,5.3,,,,,,lp_02.rst
lp_04,1e1e3a0,whole sign-off of svu_lp with --record (PASS),108.7,0.0,5.3,,0,12889,86788,47.5,lp_04.rst
release_1_3,c3beedc,make signoff --release from a clean clone (five levels PASS; exit 0; svu_lp figures),108.7,0.0,5.3,,0,12889,86788,47.5,release_1_3.rst
lp_05,221b7c0,whole sign-off of svu_lp with 65 spare-cell groups and the repair after routing with --record (PASS),91.1,0.0,3.9,,0,13135,88847,52.8,lp_05.rst
meco_02,30b7302,whole sign-off of svu_lp_meco with --record (PASS; frozen base and V4 to Pad),83.6,0.0,3.5,,0,13135,88847,52.8,meco_02.rst
defects_01,4d99e81,RTL mends; rules bench 16 of 20 with 4 listed misses; reset-domain check 0 findings,,,,,,,,,defects_01.rst
relayout_01,4d99e81,whole sign-off of svu on the mended RTL with --record (PASS),101.6,0.0,1.9,,0,12958,86510,52.4,relayout_01.rst
relayout_01,4d99e81,first whole sign-off of svu_1g on the mended RTL (FAIL: clock pin slew 64.4 ps at TT),28.8,0.0,5.3,,0,13243,89348,,relayout_01.rst
relayout_01,4d99e81,first whole sign-off of svu_b16 on the mended RTL (FAIL: clock pin slew 60.8 ps at TT),93.2,0.0,4.1,,0,13912,94967,,relayout_01.rst
relayout_01,4d99e81,whole sign-off of svu_lp on the mended RTL with --record (PASS),64.1,0.0,1.0,,0,13445,91652,53.6,relayout_01.rst
relayout_01,d40554d,second whole sign-off of svu_b16 after the repair after routing (FAIL: clock pin slew 60.77 ps at TT),92.2,0.0,2.7,,0,13913,94968,,relayout_01.rst
relayout_02,dfa9107,whole sign-off of svu_eco on the mended RTL with --record (PASS),89.9,0.0,7.7,,0,12965,86597,52.5,relayout_02.rst
relayout_02,dfa9107,whole sign-off of svu_1g on the mended RTL with --record (PASS),28.8,0.0,5.3,,0,13243,89348,,relayout_02.rst
relayout_02,5664890,whole sign-off of svu_b16 with the clock leaf split with --record (PASS),90.5,0.0,3.3,,0,13914,94969,,relayout_02.rst
relayout_02,5664890,whole sign-off of svu_lp_meco on the mended RTL with --record (FAIL: directed test on the routed netlist),64.1,0.0,1.0,,0,13445,91652,53.6,relayout_02.rst
relayout_02,9f353ec,whole sign-off of svu_lp with its spare cells on an 18 um control grid with --record (PASS),90.4,0.0,3.2,,0,13317,90431,53.3,relayout_02.rst
relayout_02,9f353ec,whole sign-off of svu_lp_meco on the new svu_lp with --record (OPEN: tool row for the gate-level directed test),90.4,0.0,3.2,,0,13317,90431,53.3,relayout_02.rst
open_items_01,1207d53,sign-off gatesim group of svu_lp_meco retried with signoff 1.6d (OPEN: same tool row),,,,,,,,,open_items_01.rst
relayout_03,f23a320,whole sign-off of svu on the layout with the own-spill mend (FAIL: hold at FF -3.1 ps at a spill staging macro input),99.4,0.0,-3.1,,0,12925,,,relayout_03.rst
relayout_03,288723b,whole sign-off of svu_1g with its ECO stage with --record (PASS),48.6,0.0,1.6,,0,13123,87860,52.8,relayout_03.rst
relayout_03,73e8700,whole sign-off of svu with its repair after routing with --record (PASS),99.9,0.0,6.2,,0,12925,85745,52.4,relayout_03.rst
relayout_03,73e8700,whole sign-off of svu_b16 with --record (PASS),62.5,0.0,0.5,,0,13825,93766,51.6,relayout_03.rst
relayout_03,6e032c8,whole sign-off of svu_lp with a cover group beside outlying control cells (FAIL: max slew at SS 336.5 ps on one hold buffer; ended),,,,,,,,,relayout_03.rst
relayout_03,8b3b898,whole sign-off of svu_eco on the new svu with --record (PASS),88.2,0.0,6.9,,0,12938,85907,52.4,relayout_03.rst
relayout_03,8b3b898,whole sign-off of svu_lp with the data buffer resized to 300 ps with --record (PASS),95.1,0.0,4.1,,0,13169,87904,52.9,relayout_03.rst
relayout_03,8b3b898,whole sign-off of svu_lp_meco on the new svu_lp with --record (OPEN: tool row for the gate-level directed test),95.0,0.0,3.5,,0,13169,87904,52.9,relayout_03.rst
relayout_04,c8285cd,whole sign-off of svu_b16 with --record (PASS),99.0,0.0,3.5,,0,13801,93906,51.6,relayout_04.rst
relayout_04,c8285cd,whole sign-off of svu_1g with its ECO stage with --record (PASS),30.8,0.0,3.3,,0,13284,90284,53.2,relayout_04.rst
relayout_04,c8285cd,whole sign-off of svu_lp with --record (PASS),78.4,0.0,5.5,,0,13568,92905,53.8,relayout_04.rst
relayout_04,c8285cd,whole sign-off of svu on the layout with the held-spill mend (FAIL: hold at FF -7.0 ps on 30 endpoints and at TT -2.6 ps),62.9,0.0,-7.0,,0,12936,86066,52.4,relayout_04.rst
relayout_04,c8285cd,whole sign-off of svu_lp_meco on the new svu_lp with --record (OPEN: tool row for the gate-level directed test),78.4,0.0,5.6,,0,13568,92905,53.8,relayout_04.rst
relayout_04,e9911e7,whole sign-off of svu with its tree buffers routed before hold with --record (PASS),62.9,0.0,3.1,,0,12947,86212,52.4,relayout_04.rst
relayout_04,e9911e7,kit-update ECO on the new svu with the resizer's hold repair (stopped before sign-off ended: cell area 13020 um2 over its goal of 13000),,,,,,13020,87100,,relayout_04.rst
relayout_04,37b8801,whole sign-off of svu_eco on the new svu with hold buffers at endpoints under 5 ps with --record (PASS),50.0,0.0,3.0,,0,12948,86222,52.4,relayout_04.rst
relayout_05,1800eba,whole sign-off of svu with a hold margin of 10 ps after routing with --record (PASS),62.9,0.0,8.6,,0,12967,86481,52.5,relayout_05.rst
relayout_05,1800eba,whole sign-off of svu_eco on the new svu with hold buffers at endpoints under 10 ps with --record (PASS),49.9,0.0,8.7,,0,12969,86509,52.5,relayout_05.rst
relayout_05,1800eba,whole sign-off of svu_1g with its ECO stage at a hold margin of 10 ps with --record (PASS),30.8,0.0,7.3,,0,13293,90404,53.2,relayout_05.rst
relayout_05,1800eba without B16_ROUTE_HOLD_REROUTE,repair after routing of svu_b16 at a hold margin of 10 ps (flow's own extraction: hold 4.7 ps at the fast corner; not signed off),85.8,0.0,4.7,,0,,,,relayout_05.rst
relayout_05,1800eba,whole sign-off of svu_b16 with its tree buffers routed before hold with --record (PASS),99.0,0.0,8.4,,0,13805,93968,51.6,relayout_05.rst
