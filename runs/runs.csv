run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_standin,2026-12-21,era_top,3_place,51.5,0,36.5,,,4930,27325,draft RTL with 40 top chains on a stand-in slice abstract; estimate
top_synth_first,2026-12-21,era_top,synth,-19.1,-142.2,,,,3585,19015,first synthesis of the committed top RTL (79d8a45); own cells without slices and SRAMs; 32 top chains are too few
top_place_prelim,2026-12-21,era_top,3_place,-155.6,-1676,26.1,,,4988,28127,first slice views (26 slice chains) and a package copy with 40 top chains; -23.1 ps without the slice scan ports; estimate
