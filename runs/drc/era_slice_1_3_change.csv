column,row,components,nets,runs
11,10,0,1,drc_slice_s13 drc_slice_s7 eco_slice_full8
12,10,0,5,drc_slice_s1 drc_slice_s10 drc_slice_s11 drc_slice_s12 drc_slice_s14 drc_slice_s2 drc_slice_s5
12,11,0,4,drc_slice_s14 drc_slice_s15
13,11,0,4,
14,4,0,10,drc_slice_s12 drc_slice_s15 drc_slice_s4 drc_slice_s8
14,5,0,10,drc_slice_s12 drc_slice_s14 drc_slice_s8
14,6,0,8,drc_slice_s1 drc_slice_s14 drc_slice_s16 drc_slice_s2 drc_slice_s5 drc_slice_s9 eco_slice_full8
14,7,0,22,drc_slice_s2
14,8,0,31,drc_slice_s12 drc_slice_s13 drc_slice_s14 drc_slice_s16 drc_slice_s5 drc_slice_s7
14,9,0,25,drc_slice_s11 drc_slice_s15 drc_slice_s4 drc_slice_s5 drc_slice_s6 drc_slice_s9
14,10,0,24,drc_slice_s11 drc_slice_s2 drc_slice_s4 drc_slice_s5 drc_slice_s6 drc_slice_s7 drc_slice_s9
14,11,0,7,drc_slice_s16 drc_slice_s2 drc_slice_s4 drc_slice_s8
15,4,0,8,drc_slice_s1 drc_slice_s10 drc_slice_s11 drc_slice_s15 drc_slice_s16 drc_slice_s2 drc_slice_s3 drc_slice_s7 drc_slice_s8 drc_slice_s9 eco_slice_full8
15,5,0,17,drc_slice_s11 drc_slice_s16 drc_slice_s5 drc_slice_s9
15,6,0,14,drc_slice_s10 drc_slice_s15 drc_slice_s3 drc_slice_s5 drc_slice_s6 drc_slice_s9 eco_slice_full8
15,7,0,19,drc_slice_s13 drc_slice_s8
15,8,0,8,drc_slice_s2 drc_slice_s3 drc_slice_s7
15,9,0,2,
15,10,0,4,drc_slice_s14
15,11,0,3,drc_slice_s2 drc_slice_s9 eco_slice_full8
16,4,0,1,drc_slice_s1 drc_slice_s10 drc_slice_s14 drc_slice_s3 drc_slice_s4 drc_slice_s6 drc_slice_s7 drc_slice_s9
16,5,0,8,drc_slice_s10 drc_slice_s12 drc_slice_s15 drc_slice_s3 drc_slice_s5 drc_slice_s9
16,6,0,1,drc_slice_s10 drc_slice_s11 drc_slice_s12 drc_slice_s13 drc_slice_s14 drc_slice_s15 drc_slice_s2 drc_slice_s4 drc_slice_s5 drc_slice_s7 eco_slice_full8
16,7,0,4,drc_slice_s2 drc_slice_s3 drc_slice_s4
16,11,0,3,
17,4,0,4,drc_slice_s1 drc_slice_s10 drc_slice_s11 drc_slice_s12 drc_slice_s13 drc_slice_s14 drc_slice_s15 drc_slice_s16 drc_slice_s2 drc_slice_s3 drc_slice_s4 drc_slice_s5 drc_slice_s7 drc_slice_s8 drc_slice_s9 eco_slice_full8
17,5,0,7,drc_slice_s1 drc_slice_s11 drc_slice_s13 drc_slice_s15 drc_slice_s16 drc_slice_s3 drc_slice_s5 drc_slice_s7 drc_slice_s8 eco_slice_full8
17,6,0,4,drc_slice_s1 drc_slice_s10 drc_slice_s11 drc_slice_s13 drc_slice_s14 drc_slice_s15 drc_slice_s3 drc_slice_s4 drc_slice_s6 drc_slice_s7
17,7,0,10,drc_slice_s10 drc_slice_s11 drc_slice_s12 drc_slice_s14 drc_slice_s15 drc_slice_s2
17,10,0,4,drc_slice_s11 drc_slice_s12 drc_slice_s16 drc_slice_s6 eco_slice_full8
17,11,0,3,drc_slice_s2 drc_slice_s8
