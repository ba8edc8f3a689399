date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=3,0.001,,,,,8523,60198,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=4,0.001,,,,,10290,71395,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=5,0.001,,,,,12184,84086,synthesis estimate; area without the twelve srams
2026-12-25,d9f7d2c with flow files uncommitted,synth TAPS=6,0.001,,,,,14103,97141,synthesis estimate; area without the twelve srams
2026-12-25,working tree while units landed,place,-0.803,-2.951,-0.010,,,,,scan_en timed at 40% of the functional period in the flow; axi readies from core_clk
2026-12-25,working tree while units landed,place,-0.422,-1.167,-0.014,0.099,,11693,74747,scan_en given the whole period in the flow; axi readies from core_clk remain
2026-12-25,d9f7d2c with flow files uncommitted,place,0.059,0.000,-0.015,0.099,,11735,74901,core_clk +0.059 slow corner; hold before the clock tree
2026-12-25,TAPS=3 on 7afa60b,place,0.057,0.000,-0.014,,,9756,63208,core 212.328 x 142.56; outline derived again for TAPS 3
