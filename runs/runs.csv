run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_standin,2026-12-21,era_top,3_place,51.5,0,36.5,,,4930,27325,draft RTL with 40 top chains on a stand-in slice abstract; estimate
