column,row,components,nets,runs
12,8,0,1,
13,8,0,1,
14,5,11,44,drc_eco_slice_s8
14,6,8,25,drc_eco_slice_s1 drc_eco_slice_s2 drc_eco_slice_s5 era_slice
14,7,3,13,drc_eco_slice_s2
14,8,8,24,drc_eco_slice_s5 drc_eco_slice_s7
14,9,10,28,drc_eco_slice_s4
14,10,1,12,drc_eco_slice_s4 drc_eco_slice_s6
14,11,0,8,drc_eco_slice_s2 drc_eco_slice_s8
15,4,0,2,drc_eco_slice_s1 drc_eco_slice_s2 drc_eco_slice_s3 drc_eco_slice_s7 drc_eco_slice_s8 era_slice
15,5,4,40,drc_eco_slice_s1 drc_eco_slice_s3 drc_eco_slice_s5
15,6,11,39,drc_eco_slice_s3 drc_eco_slice_s4 drc_eco_slice_s5 drc_eco_slice_s6 drc_eco_slice_s7 drc_eco_slice_s8 era_slice
15,7,3,18,drc_eco_slice_s6 drc_eco_slice_s8
15,8,6,38,drc_eco_slice_s2 drc_eco_slice_s3 drc_eco_slice_s7
15,9,4,25,
15,10,0,12,
15,11,0,6,drc_eco_slice_s2 era_slice
16,5,0,1,drc_eco_slice_s3 drc_eco_slice_s5
16,6,0,2,drc_eco_slice_s2 drc_eco_slice_s4 drc_eco_slice_s5 drc_eco_slice_s7 era_slice
16,10,0,1,
17,10,0,1,drc_eco_slice_s1 drc_eco_slice_s6 era_slice
