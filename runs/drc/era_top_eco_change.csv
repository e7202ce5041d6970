column,row,components,nets,runs
42,4,0,1,era_top
42,5,0,1,era_top
42,6,0,1,era_top
42,7,1,6,era_top
42,8,1,7,era_top
42,9,4,14,era_top
43,4,0,1,era_top
43,5,0,1,era_top
43,6,0,1,era_top
43,7,0,2,era_top
43,8,3,11,era_top
43,9,1,10,era_top
43,10,0,1,era_top
43,11,0,1,era_top
44,9,0,1,era_top
44,10,0,1,era_top
