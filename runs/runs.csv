date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=3,0.001,,,,,8523,60198,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=4,0.001,,,,,10290,71395,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=5,0.001,,,,,12184,84086,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=6,0.001,,,,,14103,97141,synthesis estimate; area without the twelve srams
2026-12-25,working tree while units landed,place,-0.803,-2.951,-0.010,,,,,scan_en timed at 40% of the functional period in the flow; axi readies from core_clk
2026-12-25,working tree while units landed,place,-0.422,-1.167,-0.014,0.099,,11693,74747,scan_en given the whole period in the flow; axi readies from core_clk remain
2026-12-25,d9f7d2c with flow files uncommitted,place,0.059,0.000,-0.015,0.099,,11735,74901,core_clk +0.059 slow corner; hold before the clock tree
2026-12-25,TAPS=3 on 7afa60b,place,0.057,0.000,-0.014,,,9756,63208,core 212.328 x 142.56; outline derived again for TAPS 3
2026-12-25,working tree with backend files uncommitted,cts tree 1,0.011,0.000,0.008,,,,,sram clock pins hung on leaf-buffer inputs after the tree; buffer read registers at 359 ps; 3599 hold buffers
2026-12-25,working tree with backend files uncommitted,cts tree 2,0.011,0.000,0.008,,,,,one buffer a sram; srams 40 to 60 ps late; 2919 hold buffers
2026-12-25,working tree with backend files uncommitted,cts tree 3,0.012,0.000,0.008,,,,,srams on the tree 35 ps early asked; ctl_clk delayed to core_clk mean; 1331 hold buffers
2026-12-25,working tree with backend files uncommitted,cts tree 4,0.019,0.000,0.008,,,,,28 ps asked; lane capture flops on one buffer each; 1607 hold buffers
2026-12-25,working tree with backend files uncommitted,global route tree 4,0.047,0.000,0.008,0,,,,overflow cleared in two extra iterations
2026-12-25,working tree with backend files uncommitted,route tree 4,,,,0,0,10195,67417,detailed route clean after four iterations; 408521 um of wire
2026-12-25,working tree with backend files uncommitted,signoff first,0.060,,-0.020,0,0,10195,67417,SIGNOFF FAIL: coverage structure crossings slack electrical; see signoff_first.rst
2026-12-25,01f0693 with backend files uncommitted,eco shift margin 3 ps,0.033,0.000,0.008,,0,,,shift round 111 hold buffers on 36 endpoints; func round 22 hold buffers; slack on the eco's own extraction
2026-12-25,01f0693 with backend files uncommitted,signoff second,0.040,,-0.001,0,0,10069,65881,SIGNOFF FAIL: slack only; hold shift FF -1.2 ps on 8 endpoints, worst rx_data0[5] to its capture flop
2026-12-25,01f0693 with backend files uncommitted,eco shift margin 5 ps,0.034,0.000,0.008,,0,,,shift round 121 hold buffers on 36 endpoints; func round 19 hold buffers
2026-12-25,01f0693 with backend files uncommitted,signoff slack electrical,0.043,,0.001,,,,,both pass; hold shift FF +0.8 ps is the least
2026-12-25,01f0693 with backend files uncommitted,signoff eco,0.043,,0.001,0,0,10071,65888,SIGNOFF PASS; see signoff_eco.rst
2026-12-25,b5080c3 with core 221.346 x 146.88,signoff outline from placed cells,,,-0.013,,,,,SIGNOFF FAIL: slack; hold shift FF -12.6 ps on 36 lane 3 inputs; see outline_placed.rst
2026-12-25,22c734e with core 221.346 x 146.88 and shift ECO margin 12 ps,signoff slack electrical,,,-0.027,,,,,FAIL: hold shift SS -27.2 ps on 36 lane 3 inputs; rx_data3[5] without port buffer after the ECO
2026-12-25,b5080c3 clean clone,signoff make signoff,0.043,0.000,0.001,0,0,10071,65888,SIGNOFF PASS and own checks pass; see signoff_clean.rst
2026-12-25,720dc18,place,-0.014,,-0.011,,,9772,,core 221.346 x 146.88 from the placed cells; placed cells and srams 56.0% of the core
2026-12-25,720dc18,global route,0.017,,0.008,0,,,,capture buffers fed from each lane tree's first net
2026-12-25,720dc18,eco func then shift,0.023,0.000,0.006,,0,,,func round first without buffer removal: 69 hold buffers on 15 endpoints; shift round last: 37 hold buffers on 27 endpoints; slack on the eco's own extraction
2026-12-25,720dc18,signoff slack electrical,0.036,,0.005,,,,,both pass; hold shift FF +4.9 ps on rx_data2[6] is the least; see outline_placed.rst
2026-12-25,720dc18,signoff make signoff,0.036,0.000,0.005,0,0,10082,66278,SIGNOFF PASS; scan shift on the final netlist and own checks pass
2026-12-25,806ea09 clean clone,signoff make signoff,0.036,0.000,0.005,0,0,10082,66278,SIGNOFF PASS; scan shift on the final netlist; own checks and views check pass; see signoff_clean.rst
2026-12-25,5ed14a9,signoff slack electrical,0.036,,0.007,,,,,eco shift margin 8 ps: 46 hold buffers on 36 endpoints; hold +7.1 ps in both modes at FF
2026-12-25,5ed14a9 clean clone,signoff make signoff,0.036,0.000,0.007,0,0,10083,66287,SIGNOFF PASS; scan shift on the final netlist; own checks and views check pass; see signoff_clean.rst
2026-12-25,1feeed5 working area,signoff --release,0.036,0.000,0.007,0,0,10083,66287,SIGNOFF PASS with the die-area goal (3 of 3 goals) and the record compared (17 of 17); layout of 5ed14a9; see closure.rst
2026-12-25,e327bc3 clean clone,make release,0.036,0.000,0.007,0,0,10083,66287,SIGNOFF PASS and the release bars pass (29 checks; goals 3 of 3; record 17 of 17); own scripts and views checks pass; see release_1_0.rst
2026-12-25,96591c6,route final (release 1.0 flow and outline),0.022,,0.008,,,8897,58171,solver entries in the residual buffer's SRAMs; flow estimate at the ECO; 3034 hold buffers; see layout_cells.rst
2026-12-25,96591c6 working area,signoff slack electrical (trial outline 212.328 x 142.56),0.050,,0.005,,,8901,58459,release 1.0 flow at a trial outline; not kept
2026-12-25,c0ed33c,signoff equiv slack electrical,0.039,,0.008,0,,8677,55588,equiv FAILS: the stitch along the tree moved a shared buffer of a scan_out link; 8 registers differ; see layout_cells.rst
2026-12-25,785dfe8,signoff --record,0.039,0.000,0.008,0,0,8692,55610,SIGNOFF PASS 28 checks; scan_out walk stops at shared buffers; die 31750 um2; placed-cells target of 55000 missed (pending)
2026-12-25,d239a71 with flow files changed,route final (trial E1; router's report),0.032,,0.008,,,,55404,hold repair may take the kit's hold cells; 466 hold buffers; see layout_cells.rst Third attempt
2026-12-25,d239a71 with flow files changed,route final (trial E2; router's report),0.022,,0.008,,,,55152,E1 and setup repair on failing paths alone; 402 setup repair buffers
2026-12-25,d239a71 with flow files changed,signoff slack electrical (trial E3),0.031,,0.007,,,,54919,E1 and setup repair without buffering or rebuilt logic; 144 setup repair buffers
2026-12-25,d239a71 with flow files changed,signoff slack electrical (trial F1),0.036,,0.007,,,,54809,E3 and scan_en leaves of up to 128 pins; adopted in 4db87a7 (same final DEF)
2026-12-25,d239a71 with flow files changed,route final (trial F2; router's report),0.023,,0.008,,,,55034,E3 and clock leaves aimed at 45 ps; not kept
2026-12-25,d239a71 with flow files changed,route final (trial G1; router's report),0.030,,0.008,,,,54759,F1 and the router's sizing pass before design repair; not kept
2026-12-25,d239a71 with flow files changed,route final (trial A2; router's report),0.026,,0.008,,,,55874,first cut and the router's sizing pass before design repair; not kept
2026-12-25,4db87a7,signoff --record,0.036,0.000,0.007,0,0,8652,54809,SIGNOFF PASS 28 checks; placed-cells target of 55000 met
2026-12-25,19739c0 clean clone,make release,0.036,0.000,0.007,0,0,8652,54809,SIGNOFF PASS and the release bars pass (29 checks; goals 3 of 3; record 17 of 17); own scripts and views checks pass; see release_1_1.rst
2026-12-26,24e18f7 with ECO scripts uncommitted,ECO trial on the release 1.1 database (router's report),0.022,0.000,0.008,,0,,54912,first ECO trial: 101 patch cells and 2 repair buffers; frozen check passed (103 added; 0 removed or moved; 190 nets rerouted)
2026-12-26,ecb2b9e,signoff --record (ECO configuration),0.036,0.000,0.007,0,0,8660,54912,SIGNOFF PASS 29 checks; goals 10 of 10; frozen table kept
2026-12-26,6e52c66 clean clone,make release,0.036,0.000,0.007,0,0,8660,54912,SIGNOFF PASS in both configurations (29 and 30 checks) and both release bars; own scripts and views checks on the ECO layout pass; see release_1_2.rst
2026-12-26,add02d1 with spare scripts uncommitted,spare stage trial on the release 1.2 database,,,,0,0,,56426,first complete spare stage: 94 clusters and 1514 cells; tie nets routed alone with 0 violations after the spares were kept clear of routed M1/M2/V1 shapes (22 violations before)
2026-12-26,e393df1,signoff --record (spare configuration),0.036,0.000,0.007,0,0,8809,56426,SIGNOFF PASS 29 checks; goals 12 of 12; frozen table kept; 94 nets rerouted
2026-12-26,e393df1 clean clone,make release,0.036,0.000,0.007,0,0,8809,56426,SIGNOFF PASS in all three configurations (29 30 30 checks) and all three release bars; own scripts and views checks on the spare layout pass; see release_1_3.rst
2026-12-26,2b9c29c with fix figures uncommitted,metal fix stage on the release 1.3 database,,,,0,0,,56426,first fix in spares: 34 spares and 80 touched nets routed alone on M2 to M7 with 0 violations; equivalence with the patched RTL of revision 0x03 EQUIVALENT
2026-12-26,3433f64 (bench patch not yet merged),signoff (metal configuration),0.036,0.000,0.007,0,0,8809,56426,SIGNOFF FAIL on bench coverage power ir: the bench of revision 0x02 read ID revision 03; every layout check passed (frozen base layers kept; goals; equiv)
2026-12-26,aedb21b,signoff --record (metal configuration),0.036,0.000,0.007,0,0,8809,56426,SIGNOFF PASS 29 checks; goals 10 of 10; frozen base layers kept; 80 nets rerouted
2026-12-26,06cbaa9 clean clone,make release,0.036,0.000,0.007,0,0,8809,56426,SIGNOFF PASS in all four configurations with the release bars (29 30 30 30 checks); every script on the fixed layout passes; 5335 s; see release_1_4.rst
2026-12-26,6b0da87 (testbench of revision 0x03),signoff (first layout of revision 0x04 with spares),0.027,0.000,0.006,0,0,8911,57350,SIGNOFF FAIL on bench coverage mutants gatesim power ir goals record: the bench still read revision 03; every layout check passed; 109 spare clusters (24 mask clusters of the estimation control at the count search's cap)
2026-12-26,6d22224 (record committed as ea4f3f7),signoff --record (mean-distance mask clusters),0.027,0.000,0.006,0,0,8911,57350,SIGNOFF PASS 28 checks; 1919 spare cells and 142 spare flops; make unit-cells refused the spare cells (no unit)
2026-12-26,f507c9f (record committed as 14a3dc7),signoff --record (greedy mask clusters),0.037,0.000,0.008,0,0,8886,56896,SIGNOFF PASS 28 checks; 93 clusters and 110 spare flops; make views refused the abstract: an M7 jog of a scan link in the opening of a VDD pin
2026-12-26,ab53a0e (record committed as c9d05f6),signoff --record (M7 bands round the supply pins),0.029,0.000,0.007,0,0,8883,56780,SIGNOFF PASS 28 checks; views and their checks pass; the model arc check's list and the reach's bad input needed changes for the new chains and cluster counts
2026-12-26,34d042c clean clone,make release,0.029,0.000,0.007,0,0,8883,56780,SIGNOFF PASS with the release bars (29 checks; record 17 of 17); every project script passes; 3634 s; see release_2_0.rst
2026-12-27,696e46d working build,make signoff,0.033,0.000,0.006,0,0,8876,56759,SIGNOFF FAIL on the record alone (wire length against release 2.0); make signoff failed: the latency report from random start 2 (a register file assertion before reset) and the model arc check (scan_in[0] and scan_in[8] untimed in func)
2026-12-27,b1c8933 clean clone (record committed as 8aa5f86),signoff --record,0.033,0.000,0.006,0,0,8876,56759,SIGNOFF PASS 28 checks; routed DEF and netlist equal to the working build
2026-12-27,e41bb0a clean clone,make release,0.033,0.000,0.006,0,0,8876,56759,SIGNOFF PASS with the release bars (29 checks; record 17 of 17); every project script passes; 3778 s; see release_2_1.rst
