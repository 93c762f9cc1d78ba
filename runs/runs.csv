run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,,ule_slice,synthesis,-0.135,-32.69,,,,9104,36120,"SS, ideal clocks, SB_ENTRIES 16; estimate of layout misses by 20 ps; record First synthesis"
synth-1,2026-12-25,,ule_top,synthesis,-0.111,-3.87,,,,47382,20161,"SS, ideal clocks, slices by their first timing view; estimate of layout misses by 20 ps; record First synthesis"
