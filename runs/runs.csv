run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,d8934a5,synthesis,,,,,,80049,13453,NUM_ENGINES = 4; SLVT 9.9% of cells
place-1,d8934a5,detailed placement,0,0,,,,128500,18995,ideal clocks; SS aged; utilization 73.3%; SLVT 13.7%
