run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
place_001,place,,,,,,,none,EPOCHS 64 netlist; legalization after repair_design failed on 427 cells (DPL-0036); no timing read
place_002,place,0.001,0.000,0.000,0,,12295,b19e004+,EPOCHS 32; first placed database; 15743 slew violations on constant nets; ideal clocks
place_003,place,-0.001,-0.001,0.022,0,,12788,fbb32d4,tie fanout and port buffers and scan enable repaired; 0 slew violations; ideal clocks
cts_001,cts,-0.029,-0.171,-0.088,,,13552,fbb32d4+,first clock trees at SS; port register spread 83.8 ps over the 56 ps limit; 9 clock nets over the slew limit; no hold repair; fast corner not run
cts_002,cts,-0.029,-0.186,-0.078,,,13548,cf672ca+,SRAM clock pins hung on the register tree; 119 balance buffers ahead of clock gates; port register spread 31.6 ps; clock-pin slew 48.9 ps at SS; hold repaired later
grt_001,grt,0.005,,,0,,,f7375c5+,repair_timing -hold did not finish its first pass over 6249 endpoints in 70 minutes; stopped
grt_002,grt,-0.018,-0.033,-0.088,0,,,f7375c5+,no hold repair; detailed route started and stopped at 60% of the first iteration (23 GB) to free memory
grt_003,grt,-0.088,-1.637,-0.014,0,,,f7375c5+,hold repair by rounds (5253 cells); setup misses at SRAM write pins behind hold chains
route_001,route,,,,,24277,,5bbdca8,two router passes on 14 threads (29.5 and 37.4 min; 37 GB peak; 63910 after the first); 0 antenna violations; final stage stopped at DPL-0050 (RVT fillers only)
signoff_001,signoff,-0.103,-3.087,-0.061,,27036,13992,5bbdca8+,first full sign-off run on Route 001: SIGNOFF FAIL; open routing (27036 markers) drc (1200 on 69 of 345 windows) lvs (1211 shorts) slack electrical; the rest passed but for stale pending rows; hold figure is shift-mode removal (func FF hold -0.018)
route_002,route,,,,,24460,,ac31b6a+,second router run on the Route 001 database: two passes (23 and 26 min) left 24460 violations; stopped; the router does not resume on routed wiring
signoff_002,signoff (slack and electrical),-0.103,-3.087,-0.018,,,,ac31b6a+,shift SDC drops removal from each reset port to its own synchronizer clear pins; removal misses gone; the rest as Sign-off 001
place_004,place,0.001,0.000,0.027,0,,12821,1c10d6d,whole port bands fenced with the cells placed in them; no pile-up at the fence edge; edge rows 98% at y 2-4 um; ideal clocks
cts_003,cts,-0.026,-0.026,-0.067,,,13584,f0136cc,slow branch nets split by driver copies (14+23); 8 tree pins over 120 ps (worst 126.2 ps); port-register spread 27.3 ps
grt_004,grt,-0.055,-0.418,-0.013,0,,,f0136cc,20 min stage; 4358 hold cells; setup misses at bank SRAM write data (carry chain plus hold chain); 16 slew violators all clock-tree inputs (137.4 ps)
route_003,route,,,,,56758,,624352d,up to sixteen passes; 56758 after the first pass (34 min); 24527 at 80% of the second; stopped for session time; nothing written
route_003b,route,,,,,16337,,3d03b0e,two passes on Global route 004 (34.4 and 41.9 min; 36 GB peak); 56758 after the first; 0 antenna violations; edge rows now hold most violations
eco_001,eco,0.004,0.000,-0.011,,,,4121804,137 cells swapped to SLVT on 15 failing setup endpoints; 2 hold misses at FF left (RVT already); extracted parasitics
signoff_003,signoff,0.004,0.000,-0.020,,15083,13918,3d03b0e,SIGNOFF OPEN: open routing (15083 markers) drc (666 on 69 of 345 windows) lvs (989 shorts) slack (hold only) electrical (7 clock pins at SS); setup met at every corner
synth_003,synth,,,,,,10397,4b28c9e,carry-skip count increment kept apart through ABC; worst bank write-data arrival 693.2 ps from 797.6 at SS with ideal clocks
place_005,place,0.000,0.000,,0,,12796,98e0d30,queues unfenced with a band check; edge strip at 45% in global placement; 34 fill windows over 75% after placement (191 before); ideal clocks
cts_004,cts,-0.032,-0.127,-0.056,,,13603,16b0837,trial on the Placement 004 database without fences: clusters of 12 registers within 40 um and 2 gates within 50 um and a buffered clock port; worst tree pin 87.1 ps at SS on the estimate; spread 25.5 ps
grt_005,grt,0.005,0.000,0.010,0,,14034,98e0d30,layer adjustments 0.60/0.55/0.40/0.10; hold guard in functional mode; 10 ps routed hold margin; 6232 hold cells (3.32%); tree of Clock tree 003 on Placement 005 (spread 29.4 ps)
place_006,place,,,,,,,57c6b02,global placement only: edge strip at 60%; fill check passes at 63.5%; worst queue 89.9% inside its band
eco_rev_001,eco,-0.015,,0.005,,,,7eb6895,ECO revision edit on the Sign-off 003 database: 2710 touched (2.64%); data-net slew 85 ps; hold +14.3/+10.3/+4.9 ps at SS/TT/FF; setup -14.8 ps at SS; not routed
route_004,route,,,,,0,,98e0d30,Global route 005 routed clean in six passes (25839 3648 2585 162 13 0) in 113 min on 12 threads after 7.5 min of pin access; 33.9 GB peak; 0 antenna violations
grt_006,grt,0.005,0.000,0.010,0,,13913,e2464ba,Placement 006 with the tree of Clock tree 004 on 3 threads; fill windows over 75% 1/45/69 after placement/tree/global route; worst tree pin 69.3 ps on the estimate; port spread 19.5 ps; 5115 hold cells (2.69%)
signoff_004,signoff,0.005,0.000,-0.000,,0,14034,98e0d30,SIGNOFF FAIL only on stale pending rows: routing drc lvs clean; open slack (one FF hold endpoint -0.4 ps) and electrical (21 pins over 120 ps at SS); setup met at every corner without ECO; layout of Route 004 with final and GDS of e2464ba
grt_007,grt,0.004,0.000,0.014,0,,14180,776311f,Global route 006's database with hold repaired to 15 ps and slew to 84 ps and the constant outputs on BUFx4f; 7210 hold cells (3.67%); 103 fill windows over 75% after global route
route_005,route,,,,,0,,776311f,Global route 007 routed clean in six passes (24814 3506 2518 153 3 0) in 90 min on 12 threads after 6.5 min of pin access; 32.7 GB peak
signoff_005,signoff,0.010,0.000,0.005,,0,14180,e69cc7d,SIGNOFF FAIL only on the stale pending rows of slack and electrical: every item passed; setup +10.2/+125.1/+186.5 ps hold +26.4/+16.8/+4.9 ps SS/TT/FF; worst slew 107.2 ps; own checks pass (tree 78.1 ps at SS); routed ECO made 24 swaps and no routing
eco_rev_003,eco,0.010,0.000,0.003,,,,e69cc7d,ECO revision edit on Route 005: 209 touched (0.20%: 48 added 31 resized 130 swapped); 96 nets to route; detailed route killed for memory beside Sign-off 005 then stopped in its second pass (1350 markers after the first 25-min pass)
signoff_006,signoff,0.010,0.000,0.005,,0,14180,e69cc7d,SIGNOFF PASS ptu (28 passed) on Route 005 after the stale pending rows were removed; scan shift reset chains and own checks pass
eco_rev_004,eco,0.011,0.000,0.002,,0,14186,50d85c9,ECO revision edit of 003 routed clean in four passes (423 9 3 0) in 30 min with the clock NDR off routed nets and guides for 48 local new nets; routed repair swapped one port driver to SLVT; 210 touched (0.21%)
signoff_007,signoff,0.008,0.000,0.002,,0,14186,50d85c9,SIGNOFF PASS ptu_eco (29 passed) on ECO revision 004; hold +21.3/+12.1/+2.4 ps SS/TT/FF at 10 ps uncertainty; worst slew 86.7 ps; SLVT 10.61%; hold cells 3.67%; IR 2.88%; scan reset and own checks pass
release_001,signoff,0.008,0.000,0.002,,0,14186,a28dba3,signoff run --release: SIGNOFF PASS ptu (29 passed) and SIGNOFF PASS ptu_eco (30 passed); record checks pass
full_run_001,grt,,,,,,,62a300f,make signoff from a clean clone with empty HOME: synth to global route in 48 min byte-identical to Route 005's build; stopped 54 min into detailed route for memory
release_002,signoff,0.010,0.000,0.005,,0,14180,5502373,signoff run --release: SIGNOFF PASS ptu (29 passed) and SIGNOFF PASS ptu_eco (30 passed) on release 1.0's layouts; record checks pass
eco2_rev_001,eco,0.012,0.000,0.002,,0,14226,90aaed6,third stepping ERR_FENCE edit list 261 cells with 120 repeaters; route clean (1822 130 116 14 0) 28 min 31.5 GB; routed repair 85 touched
signoff_008,signoff,0.014,0.000,0.002,,0,14226,54d9118,SIGNOFF FAIL ptu_eco2: electrical only; 66 pins over 90 ps at SS up to 152 ps on the two 28-load selects; own steps pass
eco2_rev_001_split,eco,0.013,0.000,0.002,,0,14226,d5e18a8,second routed repair round and split of the capture select; route clean (24 3 2 0) 24 min; 344 touched (0.34%)
signoff_009,signoff,0.013,0.000,0.002,,0,14226,47fd527,signoff run --release ptu_eco2: FAIL electrical only (3 pins 90.2-90.5 ps at SS on the read select); 29 other checks and every own step pass; not signed off
eco2_layout_001_first,grt,-0.022,-0.062,-0.021,0,,,ff2a9cb,third stepping laid out from the patched RTL; APB reset sync on the west edge (158.6 ps clock slew); 11 hold endpoints held back by setup; stopped before detailed route
eco2_layout_001,grt,-0.009,-0.015,0.007,0,,,30bbe82,APB reset synchronizer fixed beside the APB registers; port-side hold stage added nothing; no slew violator
eco2_layout_001_route,route,-0.010,-0.010,0.001,,0,,30bbe82,detailed route 25604 3504 2514 119 14 0 in 66.5 min 34.7 GB; routed ECO 85 swaps 1 hold cell (setup +11.6 ps)
eco2_layout_001_eco,eco,0.012,0.000,0.004,,0,15050,8efaff0,first stepping's ECO route stuck at 988 markers and stopped; second stepping's route script clean (2 0) in 17.5 min
signoff_010,signoff,0.012,0.000,0.004,,0,15050,8efaff0,SIGNOFF PASS ptu_eco2 (28 passed) with --record; own steps pass; fence burst 6 cycles; reset-cone check passes
release_003,signoff,0.012,0.000,0.004,,0,15050,c8d8d10,signoff run --release ptu_eco2: SIGNOFF PASS (29 passed) with the record compared; release 1.1
