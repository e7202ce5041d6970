column,row,components,nets,runs
43,9,0,2,era_top
