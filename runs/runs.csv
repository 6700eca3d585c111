run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
place_001,place,,,,,,,none,legalization after repair_design failed on 427 cells (DPL-0036); no timing read
