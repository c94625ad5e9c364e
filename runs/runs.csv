run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
slice-01-synth,tsd_slice,synth,,,,,,8305.9,"PENDING_ENTRIES 8 to 24; 16 gives 13,830 cells, 24 gives 17,484"
slice-02-place,tsd_slice,3_place,-0.078,-0.078,-0.005,0,,8201,"first placement; cfg_in to ring node unregistered, all else met"
slice-03-place-pe24,tsd_slice,3_place,-0.090,-0.123,-0.005,,,8967,"PENDING_ENTRIES 24 for comparison; same cfg_in paths fail"
slice-04-early,tsd_slice,3_place,,,,,,,"early sign-off; needs [[timing.port]] entries for the slice budgets"
slice-05-place,tsd_slice,3_place,0.115,0.000,-0.007,0,,9033,"24 entries, cfg_in registered at the pin; all setup met at placement"
