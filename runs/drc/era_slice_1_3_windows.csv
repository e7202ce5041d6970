run,window,column,row,x0_um,y0_um,x1_um,y1_um
eco_slice_full8,window0.gds,17,4,163.134,36.720,176.526,47.520
eco_slice_full8,window1.gds,18,5,172.854,46.170,191.700,56.970
eco_slice_full8,window2.gds,17,5,163.134,46.170,176.688,56.970
eco_slice_full8,window3.gds,15,3,143.694,24.570,157.194,38.070
eco_slice_full8,window4.gds,9,1,85.644,8.640,100.980,19.440
eco_slice_full8,window5.gds,16,6,153.630,55.350,166.860,66.150
eco_slice_full8,window6.gds,16,2,153.414,18.090,166.914,28.890
eco_slice_full8,window7.gds,8,1,75.924,8.640,89.316,19.440
eco_slice_full8,window8.gds,8,0,75.870,1.080,89.316,9.990
eco_slice_full8,window9.gds,7,1,66.312,8.640,79.596,19.440
eco_slice_full8,window10.gds,10,1,95.148,8.640,108.594,19.440
eco_slice_full8,window11.gds,15,4,141.696,36.720,157.248,47.520
eco_slice_full8,window12.gds,6,1,56.322,8.640,69.660,25.380
eco_slice_full8,window13.gds,6,0,50.976,1.080,69.822,9.990
eco_slice_full8,window14.gds,2,1,17.496,8.640,30.996,19.440
eco_slice_full8,window15.gds,2,2,17.550,18.090,31.050,28.890
eco_slice_full8,window16.gds,1,1,8.316,8.640,26.136,19.440
eco_slice_full8,window17.gds,8,2,75.870,18.090,89.316,28.890
eco_slice_full8,window18.gds,11,2,105.030,18.090,118.422,28.890
eco_slice_full8,window19.gds,16,1,150.768,8.640,166.752,19.440
eco_slice_full8,window20.gds,4,0,36.936,1.080,51.084,9.990
eco_slice_full8,window21.gds,3,0,26.028,1.080,40.770,9.990
eco_slice_full8,window22.gds,6,2,56.268,18.090,69.660,28.890
eco_slice_full8,window23.gds,7,2,66.042,18.090,79.380,25.110
eco_slice_full8,window24.gds,3,2,27.378,18.090,40.608,28.890
eco_slice_full8,window25.gds,8,10,80.298,92.880,89.262,103.680
eco_slice_full8,window26.gds,9,2,85.644,18.090,100.980,25.110
eco_slice_full8,window27.gds,4,2,36.990,18.090,51.084,25.110
eco_slice_full8,window28.gds,8,11,80.298,102.330,89.208,111.240
eco_slice_full8,window29.gds,10,0,95.148,1.080,108.702,9.990
eco_slice_full8,window30.gds,5,11,51.624,102.330,59.454,111.240
eco_slice_full8,window31.gds,9,10,85.482,92.880,92.178,103.680
eco_slice_full8,window32.gds,17,8,168.426,74.250,174.366,85.050
eco_slice_full8,window33.gds,15,6,144.072,55.350,157.086,67.500
eco_slice_full8,window34.gds,14,6,141.696,55.350,147.528,66.150
eco_slice_full8,window35.gds,11,10,112.968,92.880,118.692,103.680
eco_slice_full8,window36.gds,17,3,163.242,27.270,176.526,38.070
eco_slice_full8,window37.gds,5,8,51.624,74.250,59.454,85.050
eco_slice_full8,window38.gds,11,5,112.968,46.170,118.422,56.970
eco_slice_full8,window39.gds,17,10,168.426,92.880,174.366,103.680
eco_slice_full8,window40.gds,11,3,112.968,27.270,118.314,38.070
eco_slice_full8,window41.gds,12,3,114.642,27.270,120.906,38.070
eco_slice_full8,window42.gds,8,9,80.298,83.430,89.154,94.230
eco_slice_full8,window43.gds,5,10,56.322,92.880,59.562,103.680
eco_slice_full8,window44.gds,15,11,143.694,102.330,147.636,111.240
eco_slice_full8,window45.gds,5,8,56.268,74.250,59.562,85.050
eco_slice_full8,window46.gds,5,7,56.322,64.800,59.562,75.600
eco_slice_full8,window47.gds,9,10,92.070,98.280,92.178,98.550
drc_slice_s1,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s1,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s1,window2.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s1,window3.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s1,window4.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s1,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s1,window6.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s1,window7.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s1,window8.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s1,window9.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s1,window10.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s1,window11.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s1,window12.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s1,window13.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s1,window14.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s1,window15.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s1,window16.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s1,window17.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s1,window18.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s1,window19.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s1,window20.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s1,window21.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s1,window22.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s1,window23.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s1,window24.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s1,window25.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s1,window26.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s1,window27.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s1,window28.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s1,window29.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s1,window30.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s1,window31.gds,15,1,143.964,8.640,157.140,19.440
drc_slice_s1,window32.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s1,window33.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s1,window34.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s1,window35.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s1,window36.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s1,window37.gds,17,3,163.242,27.270,176.526,38.070
drc_slice_s1,window38.gds,9,9,85.644,83.430,92.178,94.230
drc_slice_s1,window39.gds,5,11,56.322,102.330,59.562,111.240
drc_slice_s1,window40.gds,12,4,114.588,36.720,120.906,47.520
drc_slice_s1,window41.gds,12,5,114.588,46.170,120.906,56.970
drc_slice_s1,window42.gds,5,4,56.322,36.720,59.562,47.520
drc_slice_s1,window43.gds,11,6,112.968,55.350,118.422,66.150
drc_slice_s1,window44.gds,8,5,80.298,46.170,81.270,56.970
drc_slice_s1,window45.gds,9,9,92.070,89.100,92.178,89.370
drc_slice_s1,window46.gds,8,5,81.162,51.030,81.270,51.300
drc_slice_s1,window47.gds,8,6,80.298,60.750,80.406,61.020
drc_slice_s2,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s2,window1.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s2,window2.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s2,window3.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s2,window4.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s2,window5.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s2,window6.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s2,window7.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s2,window8.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s2,window9.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s2,window10.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s2,window11.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s2,window12.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s2,window13.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s2,window14.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s2,window15.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s2,window16.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s2,window17.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s2,window18.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s2,window19.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s2,window20.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s2,window21.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s2,window22.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s2,window23.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s2,window24.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s2,window25.gds,17,2,163.188,18.090,176.526,28.890
drc_slice_s2,window26.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s2,window27.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s2,window28.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s2,window29.gds,5,5,51.624,46.170,59.454,56.970
drc_slice_s2,window30.gds,14,7,141.696,64.800,147.528,75.600
drc_slice_s2,window31.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s2,window32.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s2,window33.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s2,window34.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s2,window35.gds,5,8,51.624,74.250,59.454,85.050
drc_slice_s2,window36.gds,14,11,141.696,102.330,147.528,111.240
drc_slice_s2,window37.gds,17,11,168.426,102.330,174.366,111.240
drc_slice_s2,window38.gds,8,9,80.298,83.430,89.154,94.230
drc_slice_s2,window39.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s2,window40.gds,11,9,112.968,83.430,118.368,94.230
drc_slice_s2,window41.gds,15,8,143.856,74.250,147.636,85.050
drc_slice_s2,window42.gds,15,11,143.694,102.330,147.636,111.240
drc_slice_s2,window43.gds,16,7,153.684,64.800,166.752,67.230
drc_slice_s2,window44.gds,8,11,80.298,107.190,80.406,107.460
drc_slice_s2,window45.gds,8,6,80.298,60.750,80.406,61.020
drc_slice_s2,window46.gds,19,1,182.898,8.640,193.104,19.440
drc_slice_s2,window47.gds,0,8,1.080,74.250,10.692,85.050
drc_slice_s3,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s3,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s3,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s3,window3.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s3,window4.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s3,window5.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s3,window6.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s3,window7.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s3,window8.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s3,window9.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s3,window10.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s3,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s3,window12.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s3,window13.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s3,window14.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s3,window15.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s3,window16.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s3,window17.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s3,window18.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s3,window19.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s3,window20.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s3,window21.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s3,window22.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s3,window23.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s3,window24.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s3,window25.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s3,window26.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s3,window27.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s3,window28.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s3,window29.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s3,window30.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s3,window31.gds,10,2,95.148,18.090,108.594,25.110
drc_slice_s3,window32.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s3,window33.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s3,window34.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s3,window35.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s3,window36.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s3,window37.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s3,window38.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s3,window39.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s3,window40.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s3,window41.gds,13,1,124.416,8.640,137.700,19.440
drc_slice_s3,window42.gds,15,8,143.856,74.250,147.636,85.050
drc_slice_s3,window43.gds,5,8,56.268,74.250,59.562,85.050
drc_slice_s3,window44.gds,16,7,153.684,64.800,166.752,67.230
drc_slice_s3,window45.gds,9,10,92.070,98.280,92.178,98.550
drc_slice_s3,window46.gds,18,3,173.016,24.840,186.246,38.070
drc_slice_s3,window47.gds,2,6,17.820,55.350,30.456,66.150
drc_slice_s4,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s4,window1.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s4,window2.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s4,window3.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s4,window4.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s4,window5.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s4,window6.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s4,window7.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s4,window8.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s4,window9.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s4,window10.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s4,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s4,window12.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s4,window13.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s4,window14.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s4,window15.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s4,window16.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s4,window17.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s4,window18.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s4,window19.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s4,window20.gds,12,2,114.642,18.090,128.142,28.890
drc_slice_s4,window21.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s4,window22.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s4,window23.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s4,window24.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s4,window25.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s4,window26.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s4,window27.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s4,window28.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s4,window29.gds,9,11,85.644,102.330,92.178,111.240
drc_slice_s4,window30.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s4,window31.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s4,window32.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s4,window33.gds,14,4,141.696,36.720,147.528,47.520
drc_slice_s4,window34.gds,17,3,163.242,27.270,176.526,38.070
drc_slice_s4,window35.gds,11,4,112.968,36.720,118.422,47.520
drc_slice_s4,window36.gds,14,11,141.696,102.330,147.528,111.240
drc_slice_s4,window37.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s4,window38.gds,11,3,112.968,27.270,118.314,38.070
drc_slice_s4,window39.gds,2,3,17.604,27.270,30.726,38.070
drc_slice_s4,window40.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s4,window41.gds,5,11,56.322,102.330,59.562,111.240
drc_slice_s4,window42.gds,5,9,56.430,83.430,59.562,94.230
drc_slice_s4,window43.gds,16,7,153.684,64.800,166.752,67.230
drc_slice_s4,window44.gds,5,3,56.322,27.270,59.562,38.070
drc_slice_s4,window45.gds,9,8,85.644,74.250,92.178,85.050
drc_slice_s4,window46.gds,12,6,120.798,61.020,120.906,61.290
drc_slice_s4,window47.gds,1,7,8.316,64.800,26.136,75.600
drc_slice_s5,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s5,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s5,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s5,window3.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s5,window4.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s5,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s5,window6.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s5,window7.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s5,window8.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s5,window9.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s5,window10.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s5,window11.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s5,window12.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s5,window13.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s5,window14.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s5,window15.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s5,window16.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s5,window17.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s5,window18.gds,3,0,26.028,1.080,40.770,9.990
drc_slice_s5,window19.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s5,window20.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s5,window21.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s5,window22.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s5,window23.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s5,window24.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s5,window25.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s5,window26.gds,10,2,95.148,18.090,108.594,25.110
drc_slice_s5,window27.gds,17,2,163.188,18.090,176.526,28.890
drc_slice_s5,window28.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s5,window29.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s5,window30.gds,17,8,168.426,74.250,174.366,85.050
drc_slice_s5,window31.gds,15,5,141.696,46.170,157.248,56.970
drc_slice_s5,window32.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s5,window33.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s5,window34.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s5,window35.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s5,window36.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s5,window37.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s5,window38.gds,11,0,100.872,1.080,118.422,9.990
drc_slice_s5,window39.gds,1,0,8.316,1.080,26.136,9.990
drc_slice_s5,window40.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s5,window41.gds,11,3,112.968,27.270,118.314,38.070
drc_slice_s5,window42.gds,2,3,17.604,27.270,30.726,38.070
drc_slice_s5,window43.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s5,window44.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s5,window45.gds,9,7,85.482,71.280,92.178,75.600
drc_slice_s5,window46.gds,8,6,80.298,55.350,81.270,66.150
drc_slice_s5,window47.gds,17,0,163.944,1.080,175.824,9.990
drc_slice_s6,window0.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s6,window1.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s6,window2.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s6,window3.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s6,window4.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s6,window5.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s6,window6.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s6,window7.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s6,window8.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s6,window9.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s6,window10.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s6,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s6,window12.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s6,window13.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s6,window14.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s6,window15.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s6,window16.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s6,window17.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s6,window18.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s6,window19.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s6,window20.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s6,window21.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s6,window22.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s6,window23.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s6,window24.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s6,window25.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s6,window26.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s6,window27.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s6,window28.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s6,window29.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s6,window30.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s6,window31.gds,9,11,85.644,102.330,92.178,111.240
drc_slice_s6,window32.gds,5,5,51.624,46.170,59.454,56.970
drc_slice_s6,window33.gds,17,8,168.426,74.250,174.366,85.050
drc_slice_s6,window34.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s6,window35.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s6,window36.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s6,window37.gds,17,10,168.426,92.880,174.366,103.680
drc_slice_s6,window38.gds,8,9,80.298,83.430,89.154,94.230
drc_slice_s6,window39.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s6,window40.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s6,window41.gds,8,8,80.298,74.250,89.154,85.050
drc_slice_s6,window42.gds,9,7,85.482,71.280,92.178,75.600
drc_slice_s6,window43.gds,8,4,80.298,36.720,81.270,47.520
drc_slice_s6,window44.gds,9,11,92.070,107.460,92.178,107.730
drc_slice_s6,window45.gds,18,2,173.016,18.090,186.246,28.890
drc_slice_s6,window46.gds,2,11,17.820,102.330,30.456,111.240
drc_slice_s6,window47.gds,3,11,28.512,102.330,30.834,111.240
drc_slice_s7,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s7,window1.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s7,window2.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s7,window3.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s7,window4.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s7,window5.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s7,window6.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s7,window7.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s7,window8.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s7,window9.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s7,window10.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s7,window11.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s7,window12.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s7,window13.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s7,window14.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s7,window15.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s7,window16.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s7,window17.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s7,window18.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s7,window19.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s7,window20.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s7,window21.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s7,window22.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s7,window23.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s7,window24.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s7,window25.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s7,window26.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s7,window27.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s7,window28.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s7,window29.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s7,window30.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s7,window31.gds,9,11,85.644,102.330,92.178,111.240
drc_slice_s7,window32.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s7,window33.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s7,window34.gds,11,10,112.968,92.880,118.692,103.680
drc_slice_s7,window35.gds,17,3,163.242,27.270,176.526,38.070
drc_slice_s7,window36.gds,5,8,51.624,74.250,59.454,85.050
drc_slice_s7,window37.gds,11,4,112.968,36.720,118.422,47.520
drc_slice_s7,window38.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s7,window39.gds,12,9,114.750,83.430,120.906,94.230
drc_slice_s7,window40.gds,9,9,85.644,83.430,92.178,94.230
drc_slice_s7,window41.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s7,window42.gds,8,7,80.298,64.800,89.100,75.600
drc_slice_s7,window43.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s7,window44.gds,15,8,143.856,74.250,147.636,85.050
drc_slice_s7,window45.gds,5,3,56.322,27.270,59.562,38.070
drc_slice_s7,window46.gds,5,5,56.322,46.170,59.562,56.970
drc_slice_s7,window47.gds,10,2,100.872,24.840,100.980,25.110
drc_slice_s8,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s8,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s8,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s8,window3.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s8,window4.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s8,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s8,window6.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s8,window7.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s8,window8.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s8,window9.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s8,window10.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s8,window11.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s8,window12.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s8,window13.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s8,window14.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s8,window15.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s8,window16.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s8,window17.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s8,window18.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s8,window19.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s8,window20.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s8,window21.gds,12,2,114.642,18.090,128.142,28.890
drc_slice_s8,window22.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s8,window23.gds,3,0,26.028,1.080,40.770,9.990
drc_slice_s8,window24.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s8,window25.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s8,window26.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s8,window27.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s8,window28.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s8,window29.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s8,window30.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s8,window31.gds,15,1,143.964,8.640,157.140,19.440
drc_slice_s8,window32.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s8,window33.gds,5,5,51.624,46.170,59.454,56.970
drc_slice_s8,window34.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s8,window35.gds,14,5,141.696,46.170,147.366,56.970
drc_slice_s8,window36.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s8,window37.gds,14,4,141.696,36.720,147.528,47.520
drc_slice_s8,window38.gds,11,0,100.872,1.080,118.422,9.990
drc_slice_s8,window39.gds,14,11,141.696,102.330,147.528,111.240
drc_slice_s8,window40.gds,17,11,168.426,102.330,174.366,111.240
drc_slice_s8,window41.gds,12,3,114.642,27.270,120.906,38.070
drc_slice_s8,window42.gds,9,9,85.644,83.430,92.178,94.230
drc_slice_s8,window43.gds,15,7,143.478,64.800,156.978,75.600
drc_slice_s8,window44.gds,12,4,114.588,36.720,120.906,47.520
drc_slice_s8,window45.gds,8,11,80.298,107.190,80.406,107.460
drc_slice_s8,window46.gds,8,7,80.298,69.930,80.406,70.200
drc_slice_s8,window47.gds,18,3,173.016,24.840,186.246,38.070
drc_slice_s9,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s9,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s9,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s9,window3.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s9,window4.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s9,window5.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s9,window6.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s9,window7.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s9,window8.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s9,window9.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s9,window10.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s9,window11.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s9,window12.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s9,window13.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s9,window14.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s9,window15.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s9,window16.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s9,window17.gds,12,2,114.642,18.090,128.142,28.890
drc_slice_s9,window18.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s9,window19.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s9,window20.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s9,window21.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s9,window22.gds,15,1,143.964,8.640,157.140,19.440
drc_slice_s9,window23.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s9,window24.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s9,window25.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s9,window26.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s9,window27.gds,9,11,85.644,102.330,92.178,111.240
drc_slice_s9,window28.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s9,window29.gds,17,8,168.426,74.250,174.366,85.050
drc_slice_s9,window30.gds,15,5,141.696,46.170,157.248,56.970
drc_slice_s9,window31.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s9,window32.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s9,window33.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s9,window34.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s9,window35.gds,5,8,51.624,74.250,59.454,85.050
drc_slice_s9,window36.gds,9,9,85.644,83.430,92.178,94.230
drc_slice_s9,window37.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s9,window38.gds,5,11,56.322,102.330,59.562,111.240
drc_slice_s9,window39.gds,11,9,112.968,83.430,118.368,94.230
drc_slice_s9,window40.gds,5,10,56.322,92.880,59.562,103.680
drc_slice_s9,window41.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s9,window42.gds,15,11,143.694,102.330,147.636,111.240
drc_slice_s9,window43.gds,5,6,56.322,55.350,59.562,66.150
drc_slice_s9,window44.gds,12,8,114.912,74.250,120.906,85.050
drc_slice_s9,window45.gds,2,3,27.378,27.270,30.834,38.070
drc_slice_s9,window46.gds,17,9,168.426,89.100,168.534,89.370
drc_slice_s9,window47.gds,5,6,51.624,61.020,51.732,61.290
drc_slice_s10,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s10,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s10,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s10,window3.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s10,window4.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s10,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s10,window6.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s10,window7.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s10,window8.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s10,window9.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s10,window10.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s10,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s10,window12.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s10,window13.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s10,window14.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s10,window15.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s10,window16.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s10,window17.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s10,window18.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s10,window19.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s10,window20.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s10,window21.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s10,window22.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s10,window23.gds,12,2,114.642,18.090,128.142,28.890
drc_slice_s10,window24.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s10,window25.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s10,window26.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s10,window27.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s10,window28.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s10,window29.gds,15,1,143.964,8.640,157.140,19.440
drc_slice_s10,window30.gds,10,2,95.148,18.090,108.594,25.110
drc_slice_s10,window31.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s10,window32.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s10,window33.gds,10,0,95.148,1.080,108.702,9.990
drc_slice_s10,window34.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s10,window35.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s10,window36.gds,9,11,85.644,102.330,92.178,111.240
drc_slice_s10,window37.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s10,window38.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s10,window39.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s10,window40.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s10,window41.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s10,window42.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s10,window43.gds,12,0,114.642,1.080,127.764,9.990
drc_slice_s10,window44.gds,5,7,56.322,64.800,59.562,75.600
drc_slice_s10,window45.gds,15,0,143.910,1.080,156.816,9.990
drc_slice_s10,window46.gds,3,9,28.512,83.430,30.834,94.230
drc_slice_s10,window47.gds,18,0,173.448,1.080,185.328,9.990
drc_slice_s11,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s11,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s11,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s11,window3.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s11,window4.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s11,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s11,window6.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s11,window7.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s11,window8.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s11,window9.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s11,window10.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s11,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s11,window12.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s11,window13.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s11,window14.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s11,window15.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s11,window16.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s11,window17.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s11,window18.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s11,window19.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s11,window20.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s11,window21.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s11,window22.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s11,window23.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s11,window24.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s11,window25.gds,9,0,85.536,1.080,100.980,9.990
drc_slice_s11,window26.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s11,window27.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s11,window28.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s11,window29.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s11,window30.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s11,window31.gds,5,5,51.624,46.170,59.454,56.970
drc_slice_s11,window32.gds,15,5,141.696,46.170,157.248,56.970
drc_slice_s11,window33.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s11,window34.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s11,window35.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s11,window36.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s11,window37.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s11,window38.gds,11,4,112.968,36.720,118.422,47.520
drc_slice_s11,window39.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s11,window40.gds,17,10,168.426,92.880,174.366,103.680
drc_slice_s11,window41.gds,12,3,114.642,27.270,120.906,38.070
drc_slice_s11,window42.gds,14,10,141.696,92.880,147.528,103.680
drc_slice_s11,window43.gds,5,6,56.322,55.350,59.562,66.150
drc_slice_s11,window44.gds,12,6,114.750,55.350,120.906,66.150
drc_slice_s11,window45.gds,1,3,8.316,27.270,26.136,38.070
drc_slice_s11,window46.gds,2,8,17.820,74.250,30.456,85.050
drc_slice_s11,window47.gds,0,9,1.080,83.430,10.692,94.230
drc_slice_s12,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s12,window1.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s12,window2.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s12,window3.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s12,window4.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s12,window5.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s12,window6.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s12,window7.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s12,window8.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s12,window9.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s12,window10.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s12,window11.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s12,window12.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s12,window13.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s12,window14.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s12,window15.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s12,window16.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s12,window17.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s12,window18.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s12,window19.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s12,window20.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s12,window21.gds,3,0,26.028,1.080,40.770,9.990
drc_slice_s12,window22.gds,6,2,56.268,18.090,69.660,28.890
drc_slice_s12,window23.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s12,window24.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s12,window25.gds,17,2,163.188,18.090,176.526,28.890
drc_slice_s12,window26.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s12,window27.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s12,window28.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s12,window29.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s12,window30.gds,17,8,168.426,74.250,174.366,85.050
drc_slice_s12,window31.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s12,window32.gds,14,5,141.696,46.170,147.366,56.970
drc_slice_s12,window33.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s12,window34.gds,12,10,114.588,92.880,120.906,103.680
drc_slice_s12,window35.gds,14,4,141.696,36.720,147.528,47.520
drc_slice_s12,window36.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s12,window37.gds,17,3,163.242,27.270,176.526,38.070
drc_slice_s12,window38.gds,11,0,100.872,1.080,118.422,9.990
drc_slice_s12,window39.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s12,window40.gds,8,9,80.298,83.430,89.154,94.230
drc_slice_s12,window41.gds,12,9,114.750,83.430,120.906,94.230
drc_slice_s12,window42.gds,9,9,85.644,83.430,92.178,94.230
drc_slice_s12,window43.gds,2,3,17.604,27.270,30.726,38.070
drc_slice_s12,window44.gds,5,11,56.322,102.330,59.562,111.240
drc_slice_s12,window45.gds,12,5,114.588,46.170,120.906,56.970
drc_slice_s12,window46.gds,12,2,125.820,24.840,125.928,25.110
drc_slice_s12,window47.gds,17,10,173.016,92.880,174.366,103.680
drc_slice_s13,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s13,window1.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s13,window2.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s13,window3.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s13,window4.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s13,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s13,window6.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s13,window7.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s13,window8.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s13,window9.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s13,window10.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s13,window11.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s13,window12.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s13,window13.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s13,window14.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s13,window15.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s13,window16.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s13,window17.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s13,window18.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s13,window19.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s13,window20.gds,5,2,46.818,18.090,60.156,28.890
drc_slice_s13,window21.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s13,window22.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s13,window23.gds,11,2,105.030,18.090,118.422,28.890
drc_slice_s13,window24.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s13,window25.gds,3,0,26.028,1.080,40.770,9.990
drc_slice_s13,window26.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s13,window27.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s13,window28.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s13,window29.gds,17,2,163.188,18.090,176.526,28.890
drc_slice_s13,window30.gds,8,11,80.298,102.330,89.208,111.240
drc_slice_s13,window31.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s13,window32.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s13,window33.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s13,window34.gds,11,11,112.968,102.330,118.260,111.240
drc_slice_s13,window35.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s13,window36.gds,5,9,51.624,83.430,59.454,94.230
drc_slice_s13,window37.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s13,window38.gds,11,10,112.968,92.880,118.692,103.680
drc_slice_s13,window39.gds,11,0,100.872,1.080,118.422,9.990
drc_slice_s13,window40.gds,11,5,112.968,46.170,118.422,56.970
drc_slice_s13,window41.gds,15,7,143.478,64.800,156.978,75.600
drc_slice_s13,window42.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s13,window43.gds,12,4,114.588,36.720,120.906,47.520
drc_slice_s13,window44.gds,12,5,114.588,46.170,120.906,56.970
drc_slice_s13,window45.gds,5,4,56.322,36.720,59.562,47.520
drc_slice_s13,window46.gds,18,7,173.070,64.800,186.246,75.600
drc_slice_s13,window47.gds,0,2,1.080,18.090,10.692,28.890
drc_slice_s14,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s14,window1.gds,18,6,173.070,55.350,186.246,67.500
drc_slice_s14,window2.gds,18,5,172.854,46.170,191.700,56.970
drc_slice_s14,window3.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s14,window4.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s14,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s14,window6.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s14,window7.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s14,window8.gds,12,1,114.588,8.640,128.088,19.440
drc_slice_s14,window9.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s14,window10.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s14,window11.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s14,window12.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s14,window13.gds,16,4,153.414,36.720,166.806,47.520
drc_slice_s14,window14.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s14,window15.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s14,window16.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s14,window17.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s14,window18.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s14,window19.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s14,window20.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s14,window21.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s14,window22.gds,2,0,17.604,1.080,30.942,9.990
drc_slice_s14,window23.gds,3,0,26.028,1.080,40.770,9.990
drc_slice_s14,window24.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s14,window25.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s14,window26.gds,4,2,36.990,18.090,51.084,25.110
drc_slice_s14,window27.gds,5,10,51.624,92.880,59.454,103.680
drc_slice_s14,window28.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s14,window29.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s14,window30.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s14,window31.gds,14,5,141.696,46.170,147.366,56.970
drc_slice_s14,window32.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s14,window33.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s14,window34.gds,17,3,163.242,27.270,176.526,38.070
drc_slice_s14,window35.gds,12,11,114.642,102.330,120.906,111.240
drc_slice_s14,window36.gds,11,3,112.968,27.270,118.314,38.070
drc_slice_s14,window37.gds,12,3,114.642,27.270,120.906,38.070
drc_slice_s14,window38.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s14,window39.gds,12,9,114.750,83.430,120.906,94.230
drc_slice_s14,window40.gds,5,10,56.322,92.880,59.562,103.680
drc_slice_s14,window41.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s14,window42.gds,5,8,56.268,74.250,59.562,85.050
drc_slice_s14,window43.gds,15,10,143.694,92.880,147.636,103.680
drc_slice_s14,window44.gds,12,0,114.642,1.080,127.764,9.990
drc_slice_s14,window45.gds,9,8,85.644,74.250,92.178,85.050
drc_slice_s14,window46.gds,8,6,80.298,60.750,80.406,61.020
drc_slice_s14,window47.gds,12,10,120.798,98.010,120.906,98.280
drc_slice_s15,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s15,window1.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s15,window2.gds,17,6,163.134,55.350,176.634,66.150
drc_slice_s15,window3.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s15,window4.gds,16,5,153.576,46.170,166.752,56.970
drc_slice_s15,window5.gds,16,3,153.414,27.270,166.806,38.070
drc_slice_s15,window6.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s15,window7.gds,16,6,153.630,55.350,166.860,66.150
drc_slice_s15,window8.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s15,window9.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s15,window10.gds,7,1,66.312,8.640,79.596,19.440
drc_slice_s15,window11.gds,10,1,95.148,8.640,108.594,19.440
drc_slice_s15,window12.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s15,window13.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s15,window14.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s15,window15.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s15,window16.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s15,window17.gds,2,2,17.550,18.090,31.050,28.890
drc_slice_s15,window18.gds,4,1,36.936,8.640,51.084,19.440
drc_slice_s15,window19.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s15,window20.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s15,window21.gds,8,2,75.870,18.090,89.316,28.890
drc_slice_s15,window22.gds,16,1,150.768,8.640,166.752,19.440
drc_slice_s15,window23.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s15,window24.gds,1,2,8.316,18.090,26.136,28.890
drc_slice_s15,window25.gds,3,2,27.378,18.090,40.608,28.890
drc_slice_s15,window26.gds,9,2,85.644,18.090,100.980,25.110
drc_slice_s15,window27.gds,15,1,143.964,8.640,157.140,19.440
drc_slice_s15,window28.gds,10,2,95.148,18.090,108.594,25.110
drc_slice_s15,window29.gds,5,6,51.624,55.350,59.454,66.150
drc_slice_s15,window30.gds,5,7,51.624,64.800,59.454,75.600
drc_slice_s15,window31.gds,9,10,85.482,92.880,92.178,103.680
drc_slice_s15,window32.gds,15,6,144.072,55.350,157.086,67.500
drc_slice_s15,window33.gds,14,9,141.696,83.430,147.528,94.230
drc_slice_s15,window34.gds,5,3,51.624,27.270,59.454,38.070
drc_slice_s15,window35.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s15,window36.gds,14,4,141.696,36.720,147.528,47.520
drc_slice_s15,window37.gds,17,7,163.890,64.800,176.634,75.600
drc_slice_s15,window38.gds,12,11,114.642,102.330,120.906,111.240
drc_slice_s15,window39.gds,11,0,100.872,1.080,118.422,9.990
drc_slice_s15,window40.gds,5,8,51.624,74.250,59.454,85.050
drc_slice_s15,window41.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s15,window42.gds,17,1,163.296,8.640,176.418,19.440
drc_slice_s15,window43.gds,5,9,56.430,83.430,59.562,94.230
drc_slice_s15,window44.gds,12,0,114.642,1.080,127.764,9.990
drc_slice_s15,window45.gds,8,6,80.298,55.350,81.270,66.150
drc_slice_s15,window46.gds,0,0,1.080,1.080,10.692,9.990
drc_slice_s15,window47.gds,19,1,182.898,8.640,193.104,19.440
drc_slice_s16,window0.gds,17,4,163.134,36.720,176.526,47.520
drc_slice_s16,window1.gds,17,5,163.134,46.170,176.688,56.970
drc_slice_s16,window2.gds,15,3,143.694,24.570,157.194,38.070
drc_slice_s16,window3.gds,9,1,85.644,8.640,100.980,19.440
drc_slice_s16,window4.gds,16,2,153.414,18.090,166.914,28.890
drc_slice_s16,window5.gds,15,2,143.748,18.090,157.248,28.890
drc_slice_s16,window6.gds,5,1,46.764,8.640,60.156,19.440
drc_slice_s16,window7.gds,8,1,75.924,8.640,89.316,19.440
drc_slice_s16,window8.gds,8,0,75.870,1.080,89.316,9.990
drc_slice_s16,window9.gds,7,0,66.312,1.080,79.542,9.990
drc_slice_s16,window10.gds,15,4,141.696,36.720,157.248,47.520
drc_slice_s16,window11.gds,11,1,100.872,8.640,118.422,19.440
drc_slice_s16,window12.gds,6,1,56.322,8.640,69.660,25.380
drc_slice_s16,window13.gds,6,0,50.976,1.080,69.822,9.990
drc_slice_s16,window14.gds,2,1,17.496,8.640,30.996,19.440
drc_slice_s16,window15.gds,5,0,46.710,1.080,60.102,9.990
drc_slice_s16,window16.gds,1,1,8.316,8.640,26.136,19.440
drc_slice_s16,window17.gds,18,4,172.854,36.720,191.700,47.520
drc_slice_s16,window18.gds,3,1,26.028,8.640,40.770,19.440
drc_slice_s16,window19.gds,4,0,36.936,1.080,51.084,9.990
drc_slice_s16,window20.gds,7,2,66.042,18.090,79.380,25.110
drc_slice_s16,window21.gds,8,10,80.298,92.880,89.262,103.680
drc_slice_s16,window22.gds,17,9,168.426,83.430,174.366,94.230
drc_slice_s16,window23.gds,17,2,163.188,18.090,176.526,28.890
drc_slice_s16,window24.gds,10,0,95.148,1.080,108.702,9.990
drc_slice_s16,window25.gds,5,4,51.624,36.720,59.454,47.520
drc_slice_s16,window26.gds,5,11,51.624,102.330,59.454,111.240
drc_slice_s16,window27.gds,17,8,168.426,74.250,174.366,85.050
drc_slice_s16,window28.gds,15,5,141.696,46.170,157.248,56.970
drc_slice_s16,window29.gds,14,6,141.696,55.350,147.528,66.150
drc_slice_s16,window30.gds,14,8,141.696,74.250,147.528,85.050
drc_slice_s16,window31.gds,14,3,141.696,27.270,147.474,38.070
drc_slice_s16,window32.gds,5,8,51.624,74.250,59.454,85.050
drc_slice_s16,window33.gds,14,11,141.696,102.330,147.528,111.240
drc_slice_s16,window34.gds,17,10,168.426,92.880,174.366,103.680
drc_slice_s16,window35.gds,13,2,124.416,18.090,137.700,25.110
drc_slice_s16,window36.gds,5,10,56.322,92.880,59.562,103.680
drc_slice_s16,window37.gds,5,9,56.430,83.430,59.562,94.230
drc_slice_s16,window38.gds,12,5,114.588,46.170,120.906,56.970
drc_slice_s16,window39.gds,14,2,134.190,18.090,147.582,28.890
drc_slice_s16,window40.gds,5,4,56.322,36.720,59.562,47.520
drc_slice_s16,window41.gds,12,6,114.750,55.350,120.906,66.150
drc_slice_s16,window42.gds,11,7,112.968,64.800,118.260,75.600
drc_slice_s16,window43.gds,3,6,28.512,55.350,30.834,66.150
drc_slice_s16,window44.gds,5,4,51.624,42.120,51.732,42.390
drc_slice_s16,window45.gds,2,6,17.820,55.350,30.456,66.150
drc_slice_s16,window46.gds,19,7,191.592,66.960,191.700,67.230
drc_slice_s16,window47.gds,0,1,1.080,8.640,10.692,19.440
