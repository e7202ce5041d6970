run,window,column,row,x0_um,y0_um,x1_um,y1_um
era_slice,window0.gds,18,5,172.854,46.170,191.700,56.970
era_slice,window1.gds,17,4,163.512,36.720,176.688,47.520
era_slice,window2.gds,17,5,163.620,46.170,176.688,56.970
era_slice,window3.gds,16,2,153.684,18.090,166.968,28.890
era_slice,window4.gds,15,4,141.696,36.720,157.248,47.520
era_slice,window5.gds,15,3,143.910,24.570,157.248,38.070
era_slice,window6.gds,10,1,95.148,8.640,108.648,19.440
era_slice,window7.gds,6,1,56.484,8.640,69.768,25.380
era_slice,window8.gds,16,6,153.576,55.350,166.752,66.150
era_slice,window9.gds,1,1,8.316,8.640,26.136,19.440
era_slice,window10.gds,9,1,85.536,8.640,100.980,19.440
era_slice,window11.gds,8,1,75.762,8.640,89.316,19.440
era_slice,window12.gds,2,2,17.496,18.090,31.050,28.890
era_slice,window13.gds,2,1,17.496,8.640,30.996,19.440
era_slice,window14.gds,7,1,66.096,8.640,79.542,19.440
era_slice,window15.gds,8,0,75.816,1.080,89.262,9.990
era_slice,window16.gds,4,0,36.990,1.080,51.084,9.990
era_slice,window17.gds,6,0,50.976,1.080,69.876,9.990
era_slice,window18.gds,3,2,27.540,18.090,40.554,28.890
era_slice,window19.gds,3,0,26.028,1.080,40.392,9.990
era_slice,window20.gds,15,6,143.694,55.350,157.194,67.770
era_slice,window21.gds,4,2,37.260,18.090,51.084,25.110
era_slice,window22.gds,10,0,95.364,1.080,108.648,9.990
era_slice,window23.gds,8,11,80.298,102.330,89.154,111.240
era_slice,window24.gds,8,10,80.298,92.880,89.262,103.680
era_slice,window25.gds,5,3,51.624,27.270,59.454,38.070
era_slice,window26.gds,6,2,56.484,18.090,69.660,28.890
era_slice,window27.gds,5,11,51.624,102.330,59.454,111.240
era_slice,window28.gds,17,8,168.426,74.250,174.366,85.050
era_slice,window29.gds,9,10,85.266,92.880,92.178,103.680
era_slice,window30.gds,17,10,168.426,92.880,174.366,103.680
era_slice,window31.gds,8,9,80.298,83.430,89.262,94.230
era_slice,window32.gds,9,2,85.320,18.090,100.980,25.110
era_slice,window33.gds,16,1,150.768,8.640,166.806,19.440
era_slice,window34.gds,8,2,75.762,18.090,88.992,28.890
era_slice,window35.gds,17,3,163.134,27.270,176.526,38.070
era_slice,window36.gds,11,10,112.968,92.880,118.422,103.680
era_slice,window37.gds,14,6,141.696,55.350,147.204,66.150
era_slice,window38.gds,11,5,112.968,46.170,118.206,56.970
era_slice,window39.gds,5,8,51.624,74.250,59.454,85.050
era_slice,window40.gds,11,3,112.968,27.270,118.422,38.070
era_slice,window41.gds,12,3,114.588,27.270,120.906,38.070
era_slice,window42.gds,5,10,56.376,92.880,59.562,103.680
era_slice,window43.gds,15,11,143.694,102.330,147.636,111.240
era_slice,window44.gds,5,7,56.376,64.800,59.562,75.600
era_slice,window45.gds,5,8,56.376,74.250,59.562,85.050
era_slice,window46.gds,9,11,92.070,107.460,92.178,107.730
era_slice,window47.gds,9,10,92.070,98.010,92.178,98.280
drc_eco_slice_s1,window0.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s1,window1.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s1,window2.gds,17,5,163.620,46.170,176.688,56.970
drc_eco_slice_s1,window3.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s1,window4.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s1,window5.gds,15,4,141.696,36.720,157.248,47.520
drc_eco_slice_s1,window6.gds,16,4,153.468,36.720,166.968,47.520
drc_eco_slice_s1,window7.gds,4,1,36.936,8.640,51.084,19.440
drc_eco_slice_s1,window8.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s1,window9.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s1,window10.gds,10,1,95.148,8.640,108.648,19.440
drc_eco_slice_s1,window11.gds,11,1,100.872,8.640,118.422,19.440
drc_eco_slice_s1,window12.gds,6,1,56.484,8.640,69.768,25.380
drc_eco_slice_s1,window13.gds,1,1,8.316,8.640,26.136,19.440
drc_eco_slice_s1,window14.gds,9,1,85.536,8.640,100.980,19.440
drc_eco_slice_s1,window15.gds,3,1,26.028,8.640,40.770,19.440
drc_eco_slice_s1,window16.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s1,window17.gds,2,1,17.496,8.640,30.996,19.440
drc_eco_slice_s1,window18.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s1,window19.gds,2,0,17.658,1.080,30.996,9.990
drc_eco_slice_s1,window20.gds,8,0,75.816,1.080,89.262,9.990
drc_eco_slice_s1,window21.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s1,window22.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s1,window23.gds,15,5,141.696,46.170,157.194,56.970
drc_eco_slice_s1,window24.gds,12,1,114.588,8.640,127.980,19.440
drc_eco_slice_s1,window25.gds,5,4,51.624,36.720,59.454,47.520
drc_eco_slice_s1,window26.gds,5,3,51.624,27.270,59.454,38.070
drc_eco_slice_s1,window27.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s1,window28.gds,5,6,51.624,55.350,59.454,66.150
drc_eco_slice_s1,window29.gds,17,10,168.426,92.880,174.366,103.680
drc_eco_slice_s1,window30.gds,5,9,51.624,83.430,59.454,94.230
drc_eco_slice_s1,window31.gds,1,0,8.316,1.080,26.136,9.990
drc_eco_slice_s1,window32.gds,9,2,85.320,18.090,100.980,25.110
drc_eco_slice_s1,window33.gds,16,1,150.768,8.640,166.806,19.440
drc_eco_slice_s1,window34.gds,8,2,75.762,18.090,88.992,28.890
drc_eco_slice_s1,window35.gds,12,10,114.696,92.880,120.906,103.680
drc_eco_slice_s1,window36.gds,17,3,163.134,27.270,176.526,38.070
drc_eco_slice_s1,window37.gds,14,6,141.696,55.350,147.204,66.150
drc_eco_slice_s1,window38.gds,9,9,85.644,83.430,92.178,94.230
drc_eco_slice_s1,window39.gds,11,6,112.968,55.350,118.422,66.150
drc_eco_slice_s1,window40.gds,15,1,143.910,8.640,157.194,19.440
drc_eco_slice_s1,window41.gds,12,4,114.588,36.720,120.906,47.520
drc_eco_slice_s1,window42.gds,12,5,114.642,46.170,120.906,56.970
drc_eco_slice_s1,window43.gds,5,11,56.322,102.330,59.562,111.240
drc_eco_slice_s1,window44.gds,5,4,56.322,36.720,59.562,47.520
drc_eco_slice_s1,window45.gds,8,5,80.298,46.170,81.270,56.970
drc_eco_slice_s1,window46.gds,9,9,92.070,88.830,92.178,89.100
drc_eco_slice_s1,window47.gds,8,5,81.162,51.300,81.270,51.570
drc_eco_slice_s2,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s2,window1.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s2,window2.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s2,window3.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s2,window4.gds,16,2,153.684,18.090,166.968,28.890
drc_eco_slice_s2,window5.gds,15,4,141.696,36.720,157.248,47.520
drc_eco_slice_s2,window6.gds,4,1,36.936,8.640,51.084,19.440
drc_eco_slice_s2,window7.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s2,window8.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s2,window9.gds,16,6,153.576,55.350,166.752,66.150
drc_eco_slice_s2,window10.gds,1,1,8.316,8.640,26.136,19.440
drc_eco_slice_s2,window11.gds,8,1,75.762,8.640,89.316,19.440
drc_eco_slice_s2,window12.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s2,window13.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s2,window14.gds,9,0,85.698,1.080,100.980,9.990
drc_eco_slice_s2,window15.gds,4,0,36.990,1.080,51.084,9.990
drc_eco_slice_s2,window16.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s2,window17.gds,5,2,46.764,18.090,59.940,28.890
drc_eco_slice_s2,window18.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s2,window19.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s2,window20.gds,4,2,37.260,18.090,51.084,25.110
drc_eco_slice_s2,window21.gds,8,11,80.298,102.330,89.154,111.240
drc_eco_slice_s2,window22.gds,5,5,51.624,46.170,59.454,56.970
drc_eco_slice_s2,window23.gds,5,4,51.624,36.720,59.454,47.520
drc_eco_slice_s2,window24.gds,5,10,51.624,92.880,59.454,103.680
drc_eco_slice_s2,window25.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s2,window26.gds,17,2,163.134,18.090,176.526,28.890
drc_eco_slice_s2,window27.gds,9,10,85.266,92.880,92.178,103.680
drc_eco_slice_s2,window28.gds,2,3,17.496,27.270,30.564,38.070
drc_eco_slice_s2,window29.gds,8,9,80.298,83.430,89.262,94.230
drc_eco_slice_s2,window30.gds,5,9,51.624,83.430,59.454,94.230
drc_eco_slice_s2,window31.gds,16,1,150.768,8.640,166.806,19.440
drc_eco_slice_s2,window32.gds,8,2,75.762,18.090,88.992,28.890
drc_eco_slice_s2,window33.gds,12,10,114.696,92.880,120.906,103.680
drc_eco_slice_s2,window34.gds,17,7,163.134,64.800,176.526,75.600
drc_eco_slice_s2,window35.gds,14,6,141.696,55.350,147.204,66.150
drc_eco_slice_s2,window36.gds,14,11,141.696,102.330,147.528,111.240
drc_eco_slice_s2,window37.gds,5,8,51.624,74.250,59.454,85.050
drc_eco_slice_s2,window38.gds,14,7,141.696,64.800,147.528,75.600
drc_eco_slice_s2,window39.gds,17,11,168.426,102.330,174.366,111.240
drc_eco_slice_s2,window40.gds,1,3,8.316,27.270,26.136,38.070
drc_eco_slice_s2,window41.gds,11,9,112.968,83.430,118.422,94.230
drc_eco_slice_s2,window42.gds,15,8,143.856,74.250,147.636,85.050
drc_eco_slice_s2,window43.gds,15,11,143.694,102.330,147.636,111.240
drc_eco_slice_s2,window44.gds,8,11,80.298,107.190,80.406,107.460
drc_eco_slice_s2,window45.gds,19,1,182.952,8.640,193.104,19.440
drc_eco_slice_s2,window46.gds,0,8,1.080,74.250,10.692,85.050
drc_eco_slice_s2,window47.gds,8,6,80.298,61.020,80.406,61.290
drc_eco_slice_s3,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s3,window1.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s3,window2.gds,17,5,163.620,46.170,176.688,56.970
drc_eco_slice_s3,window3.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s3,window4.gds,18,6,172.854,55.350,186.246,67.500
drc_eco_slice_s3,window5.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s3,window6.gds,16,5,153.576,46.170,166.752,56.970
drc_eco_slice_s3,window7.gds,16,2,153.684,18.090,166.968,28.890
drc_eco_slice_s3,window8.gds,15,4,141.696,36.720,157.248,47.520
drc_eco_slice_s3,window9.gds,17,6,163.134,55.350,176.526,66.150
drc_eco_slice_s3,window10.gds,16,4,153.468,36.720,166.968,47.520
drc_eco_slice_s3,window11.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s3,window12.gds,10,1,95.148,8.640,108.648,19.440
drc_eco_slice_s3,window13.gds,6,1,56.484,8.640,69.768,25.380
drc_eco_slice_s3,window14.gds,1,1,8.316,8.640,26.136,19.440
drc_eco_slice_s3,window15.gds,9,1,85.536,8.640,100.980,19.440
drc_eco_slice_s3,window16.gds,3,1,26.028,8.640,40.770,19.440
drc_eco_slice_s3,window17.gds,1,2,8.316,18.090,26.136,28.890
drc_eco_slice_s3,window18.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s3,window19.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s3,window20.gds,9,0,85.698,1.080,100.980,9.990
drc_eco_slice_s3,window21.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s3,window22.gds,5,2,46.764,18.090,59.940,28.890
drc_eco_slice_s3,window23.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s3,window24.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s3,window25.gds,15,5,141.696,46.170,157.194,56.970
drc_eco_slice_s3,window26.gds,5,0,46.710,1.080,60.102,9.990
drc_eco_slice_s3,window27.gds,7,0,66.204,1.080,79.542,9.990
drc_eco_slice_s3,window28.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s3,window29.gds,4,2,37.260,18.090,51.084,25.110
drc_eco_slice_s3,window30.gds,8,11,80.298,102.330,89.154,111.240
drc_eco_slice_s3,window31.gds,5,4,51.624,36.720,59.454,47.520
drc_eco_slice_s3,window32.gds,8,10,80.298,92.880,89.262,103.680
drc_eco_slice_s3,window33.gds,5,3,51.624,27.270,59.454,38.070
drc_eco_slice_s3,window34.gds,5,10,51.624,92.880,59.454,103.680
drc_eco_slice_s3,window35.gds,5,6,51.624,55.350,59.454,66.150
drc_eco_slice_s3,window36.gds,6,2,56.484,18.090,69.660,28.890
drc_eco_slice_s3,window37.gds,5,11,51.624,102.330,59.454,111.240
drc_eco_slice_s3,window38.gds,5,9,51.624,83.430,59.454,94.230
drc_eco_slice_s3,window39.gds,10,2,95.148,18.090,108.648,25.110
drc_eco_slice_s3,window40.gds,11,5,112.968,46.170,118.206,56.970
drc_eco_slice_s3,window41.gds,15,8,143.856,74.250,147.636,85.050
drc_eco_slice_s3,window42.gds,5,8,56.376,74.250,59.562,85.050
drc_eco_slice_s3,window43.gds,11,7,112.968,64.800,118.260,75.600
drc_eco_slice_s3,window44.gds,16,7,153.684,64.800,166.752,67.230
drc_eco_slice_s3,window45.gds,9,10,92.070,98.010,92.178,98.280
drc_eco_slice_s3,window46.gds,2,6,17.820,55.350,30.456,66.150
drc_eco_slice_s3,window47.gds,18,3,173.016,24.840,186.246,38.070
drc_eco_slice_s4,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s4,window1.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s4,window2.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s4,window3.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s4,window4.gds,16,2,153.684,18.090,166.968,28.890
drc_eco_slice_s4,window5.gds,17,6,163.134,55.350,176.526,66.150
drc_eco_slice_s4,window6.gds,16,4,153.468,36.720,166.968,47.520
drc_eco_slice_s4,window7.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s4,window8.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s4,window9.gds,10,1,95.148,8.640,108.648,19.440
drc_eco_slice_s4,window10.gds,16,6,153.576,55.350,166.752,66.150
drc_eco_slice_s4,window11.gds,8,1,75.762,8.640,89.316,19.440
drc_eco_slice_s4,window12.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s4,window13.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s4,window14.gds,4,0,36.990,1.080,51.084,9.990
drc_eco_slice_s4,window15.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s4,window16.gds,5,2,46.764,18.090,59.940,28.890
drc_eco_slice_s4,window17.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s4,window18.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s4,window19.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s4,window20.gds,12,1,114.588,8.640,127.980,19.440
drc_eco_slice_s4,window21.gds,8,11,80.298,102.330,89.154,111.240
drc_eco_slice_s4,window22.gds,12,2,114.642,18.090,127.980,28.890
drc_eco_slice_s4,window23.gds,8,10,80.298,92.880,89.262,103.680
drc_eco_slice_s4,window24.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s4,window25.gds,9,10,85.266,92.880,92.178,103.680
drc_eco_slice_s4,window26.gds,2,3,17.496,27.270,30.564,38.070
drc_eco_slice_s4,window27.gds,9,11,85.644,102.330,92.178,111.240
drc_eco_slice_s4,window28.gds,5,9,51.624,83.430,59.454,94.230
drc_eco_slice_s4,window29.gds,9,2,85.320,18.090,100.980,25.110
drc_eco_slice_s4,window30.gds,16,1,150.768,8.640,166.806,19.440
drc_eco_slice_s4,window31.gds,17,3,163.134,27.270,176.526,38.070
drc_eco_slice_s4,window32.gds,14,9,141.696,83.430,147.528,94.230
drc_eco_slice_s4,window33.gds,11,5,112.968,46.170,118.206,56.970
drc_eco_slice_s4,window34.gds,11,4,112.968,36.720,118.422,47.520
drc_eco_slice_s4,window35.gds,7,2,66.204,18.090,79.326,25.110
drc_eco_slice_s4,window36.gds,11,3,112.968,27.270,118.422,38.070
drc_eco_slice_s4,window37.gds,1,3,8.316,27.270,26.136,38.070
drc_eco_slice_s4,window38.gds,5,11,56.322,102.330,59.562,111.240
drc_eco_slice_s4,window39.gds,5,9,56.322,83.430,59.562,94.230
drc_eco_slice_s4,window40.gds,12,6,114.588,55.350,120.906,66.150
drc_eco_slice_s4,window41.gds,5,3,56.322,27.270,59.562,38.070
drc_eco_slice_s4,window42.gds,14,10,141.696,92.880,147.528,103.680
drc_eco_slice_s4,window43.gds,16,7,153.684,64.800,166.752,67.230
drc_eco_slice_s4,window44.gds,14,4,141.696,36.720,147.582,47.520
drc_eco_slice_s4,window45.gds,9,9,92.070,88.830,92.178,89.100
drc_eco_slice_s4,window46.gds,12,6,120.798,60.750,120.906,61.020
drc_eco_slice_s4,window47.gds,1,7,8.316,64.800,26.136,75.600
drc_eco_slice_s5,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s5,window1.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s5,window2.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s5,window3.gds,17,5,163.620,46.170,176.688,56.970
drc_eco_slice_s5,window4.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s5,window5.gds,18,6,172.854,55.350,186.246,67.500
drc_eco_slice_s5,window6.gds,16,5,153.576,46.170,166.752,56.970
drc_eco_slice_s5,window7.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s5,window8.gds,11,1,100.872,8.640,118.422,19.440
drc_eco_slice_s5,window9.gds,6,1,56.484,8.640,69.768,25.380
drc_eco_slice_s5,window10.gds,16,6,153.576,55.350,166.752,66.150
drc_eco_slice_s5,window11.gds,3,1,26.028,8.640,40.770,19.440
drc_eco_slice_s5,window12.gds,1,2,8.316,18.090,26.136,28.890
drc_eco_slice_s5,window13.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s5,window14.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s5,window15.gds,9,0,85.698,1.080,100.980,9.990
drc_eco_slice_s5,window16.gds,2,0,17.658,1.080,30.996,9.990
drc_eco_slice_s5,window17.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s5,window18.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s5,window19.gds,15,5,141.696,46.170,157.194,56.970
drc_eco_slice_s5,window20.gds,5,0,46.710,1.080,60.102,9.990
drc_eco_slice_s5,window21.gds,3,0,26.028,1.080,40.392,9.990
drc_eco_slice_s5,window22.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s5,window23.gds,4,2,37.260,18.090,51.084,25.110
drc_eco_slice_s5,window24.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s5,window25.gds,17,2,163.134,18.090,176.526,28.890
drc_eco_slice_s5,window26.gds,5,7,51.624,64.800,59.454,75.600
drc_eco_slice_s5,window27.gds,17,8,168.426,74.250,174.366,85.050
drc_eco_slice_s5,window28.gds,9,10,85.266,92.880,92.178,103.680
drc_eco_slice_s5,window29.gds,2,3,17.496,27.270,30.564,38.070
drc_eco_slice_s5,window30.gds,8,9,80.298,83.430,89.262,94.230
drc_eco_slice_s5,window31.gds,1,0,8.316,1.080,26.136,9.990
drc_eco_slice_s5,window32.gds,9,2,85.320,18.090,100.980,25.110
drc_eco_slice_s5,window33.gds,14,8,141.696,74.250,147.528,85.050
drc_eco_slice_s5,window34.gds,10,2,95.148,18.090,108.648,25.110
drc_eco_slice_s5,window35.gds,11,0,100.872,1.080,118.260,9.990
drc_eco_slice_s5,window36.gds,12,10,114.696,92.880,120.906,103.680
drc_eco_slice_s5,window37.gds,14,6,141.696,55.350,147.204,66.150
drc_eco_slice_s5,window38.gds,11,5,112.968,46.170,118.206,56.970
drc_eco_slice_s5,window39.gds,7,2,66.204,18.090,79.326,25.110
drc_eco_slice_s5,window40.gds,14,3,141.696,27.270,147.582,38.070
drc_eco_slice_s5,window41.gds,11,3,112.968,27.270,118.422,38.070
drc_eco_slice_s5,window42.gds,1,3,8.316,27.270,26.136,38.070
drc_eco_slice_s5,window43.gds,5,11,56.322,102.330,59.562,111.240
drc_eco_slice_s5,window44.gds,9,7,85.644,71.280,92.178,75.600
drc_eco_slice_s5,window45.gds,8,6,80.298,55.350,81.270,66.150
drc_eco_slice_s5,window46.gds,2,3,27.270,27.270,30.834,38.070
drc_eco_slice_s5,window47.gds,17,0,163.944,1.080,175.824,9.990
drc_eco_slice_s6,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s6,window1.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s6,window2.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s6,window3.gds,18,6,172.854,55.350,186.246,67.500
drc_eco_slice_s6,window4.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s6,window5.gds,16,2,153.684,18.090,166.968,28.890
drc_eco_slice_s6,window6.gds,17,6,163.134,55.350,176.526,66.150
drc_eco_slice_s6,window7.gds,16,4,153.468,36.720,166.968,47.520
drc_eco_slice_s6,window8.gds,4,1,36.936,8.640,51.084,19.440
drc_eco_slice_s6,window9.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s6,window10.gds,10,1,95.148,8.640,108.648,19.440
drc_eco_slice_s6,window11.gds,3,1,26.028,8.640,40.770,19.440
drc_eco_slice_s6,window12.gds,8,1,75.762,8.640,89.316,19.440
drc_eco_slice_s6,window13.gds,1,2,8.316,18.090,26.136,28.890
drc_eco_slice_s6,window14.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s6,window15.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s6,window16.gds,9,0,85.698,1.080,100.980,9.990
drc_eco_slice_s6,window17.gds,2,0,17.658,1.080,30.996,9.990
drc_eco_slice_s6,window18.gds,8,0,75.816,1.080,89.262,9.990
drc_eco_slice_s6,window19.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s6,window20.gds,5,2,46.764,18.090,59.940,28.890
drc_eco_slice_s6,window21.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s6,window22.gds,11,2,105.030,18.090,118.422,28.890
drc_eco_slice_s6,window23.gds,5,0,46.710,1.080,60.102,9.990
drc_eco_slice_s6,window24.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s6,window25.gds,12,1,114.588,8.640,127.980,19.440
drc_eco_slice_s6,window26.gds,8,11,80.298,102.330,89.154,111.240
drc_eco_slice_s6,window27.gds,5,5,51.624,46.170,59.454,56.970
drc_eco_slice_s6,window28.gds,8,10,80.298,92.880,89.262,103.680
drc_eco_slice_s6,window29.gds,5,3,51.624,27.270,59.454,38.070
drc_eco_slice_s6,window30.gds,5,6,51.624,55.350,59.454,66.150
drc_eco_slice_s6,window31.gds,6,2,56.484,18.090,69.660,28.890
drc_eco_slice_s6,window32.gds,5,11,51.624,102.330,59.454,111.240
drc_eco_slice_s6,window33.gds,17,8,168.426,74.250,174.366,85.050
drc_eco_slice_s6,window34.gds,17,10,168.426,92.880,174.366,103.680
drc_eco_slice_s6,window35.gds,9,11,85.644,102.330,92.178,111.240
drc_eco_slice_s6,window36.gds,8,9,80.298,83.430,89.262,94.230
drc_eco_slice_s6,window37.gds,11,5,112.968,46.170,118.206,56.970
drc_eco_slice_s6,window38.gds,15,7,143.694,64.800,156.924,75.600
drc_eco_slice_s6,window39.gds,9,7,85.644,71.280,92.178,75.600
drc_eco_slice_s6,window40.gds,14,10,141.696,92.880,147.528,103.680
drc_eco_slice_s6,window41.gds,9,11,92.070,107.460,92.178,107.730
drc_eco_slice_s6,window42.gds,8,4,80.298,36.720,81.270,47.520
drc_eco_slice_s6,window43.gds,8,8,80.298,74.250,89.046,85.050
drc_eco_slice_s6,window44.gds,13,2,124.416,18.090,137.700,25.110
drc_eco_slice_s6,window45.gds,2,11,17.820,102.330,30.456,111.240
drc_eco_slice_s6,window46.gds,3,11,27.810,102.330,30.834,111.240
drc_eco_slice_s6,window47.gds,18,2,173.016,18.090,186.246,28.890
drc_eco_slice_s7,window0.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s7,window1.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s7,window2.gds,17,5,163.620,46.170,176.688,56.970
drc_eco_slice_s7,window3.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s7,window4.gds,15,4,141.696,36.720,157.248,47.520
drc_eco_slice_s7,window5.gds,16,4,153.468,36.720,166.968,47.520
drc_eco_slice_s7,window6.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s7,window7.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s7,window8.gds,10,1,95.148,8.640,108.648,19.440
drc_eco_slice_s7,window9.gds,11,1,100.872,8.640,118.422,19.440
drc_eco_slice_s7,window10.gds,6,1,56.484,8.640,69.768,25.380
drc_eco_slice_s7,window11.gds,16,6,153.576,55.350,166.752,66.150
drc_eco_slice_s7,window12.gds,3,1,26.028,8.640,40.770,19.440
drc_eco_slice_s7,window13.gds,8,1,75.762,8.640,89.316,19.440
drc_eco_slice_s7,window14.gds,1,2,8.316,18.090,26.136,28.890
drc_eco_slice_s7,window15.gds,2,1,17.496,8.640,30.996,19.440
drc_eco_slice_s7,window16.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s7,window17.gds,8,0,75.816,1.080,89.262,9.990
drc_eco_slice_s7,window18.gds,6,0,50.976,1.080,69.876,9.990
drc_eco_slice_s7,window19.gds,5,2,46.764,18.090,59.940,28.890
drc_eco_slice_s7,window20.gds,5,0,46.710,1.080,60.102,9.990
drc_eco_slice_s7,window21.gds,7,0,66.204,1.080,79.542,9.990
drc_eco_slice_s7,window22.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s7,window23.gds,8,10,80.298,92.880,89.262,103.680
drc_eco_slice_s7,window24.gds,5,3,51.624,27.270,59.454,38.070
drc_eco_slice_s7,window25.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s7,window26.gds,5,7,51.624,64.800,59.454,75.600
drc_eco_slice_s7,window27.gds,6,2,56.484,18.090,69.660,28.890
drc_eco_slice_s7,window28.gds,5,11,51.624,102.330,59.454,111.240
drc_eco_slice_s7,window29.gds,9,11,85.644,102.330,92.178,111.240
drc_eco_slice_s7,window30.gds,8,9,80.298,83.430,89.262,94.230
drc_eco_slice_s7,window31.gds,9,2,85.320,18.090,100.980,25.110
drc_eco_slice_s7,window32.gds,16,1,150.768,8.640,166.806,19.440
drc_eco_slice_s7,window33.gds,14,8,141.696,74.250,147.528,85.050
drc_eco_slice_s7,window34.gds,17,3,163.134,27.270,176.526,38.070
drc_eco_slice_s7,window35.gds,11,10,112.968,92.880,118.422,103.680
drc_eco_slice_s7,window36.gds,9,9,85.644,83.430,92.178,94.230
drc_eco_slice_s7,window37.gds,11,4,112.968,36.720,118.422,47.520
drc_eco_slice_s7,window38.gds,5,8,51.624,74.250,59.454,85.050
drc_eco_slice_s7,window39.gds,12,9,114.642,83.430,120.906,94.230
drc_eco_slice_s7,window40.gds,1,3,8.316,27.270,26.136,38.070
drc_eco_slice_s7,window41.gds,8,7,80.298,64.800,89.208,75.600
drc_eco_slice_s7,window42.gds,15,8,143.856,74.250,147.636,85.050
drc_eco_slice_s7,window43.gds,9,7,85.644,71.280,92.178,75.600
drc_eco_slice_s7,window44.gds,5,5,56.322,46.170,59.562,56.970
drc_eco_slice_s7,window45.gds,11,7,112.968,64.800,118.260,75.600
drc_eco_slice_s7,window46.gds,5,3,56.322,27.270,59.562,38.070
drc_eco_slice_s7,window47.gds,10,2,100.872,24.570,100.980,24.840
drc_eco_slice_s8,window0.gds,18,5,172.854,46.170,191.700,56.970
drc_eco_slice_s8,window1.gds,17,4,163.512,36.720,176.688,47.520
drc_eco_slice_s8,window2.gds,15,2,143.856,18.090,157.248,28.890
drc_eco_slice_s8,window3.gds,17,5,163.620,46.170,176.688,56.970
drc_eco_slice_s8,window4.gds,16,3,153.522,27.270,166.752,38.070
drc_eco_slice_s8,window5.gds,18,6,172.854,55.350,186.246,67.500
drc_eco_slice_s8,window6.gds,18,4,172.908,36.720,191.700,47.520
drc_eco_slice_s8,window7.gds,16,2,153.684,18.090,166.968,28.890
drc_eco_slice_s8,window8.gds,15,4,141.696,36.720,157.248,47.520
drc_eco_slice_s8,window9.gds,4,1,36.936,8.640,51.084,19.440
drc_eco_slice_s8,window10.gds,5,1,46.602,8.640,60.102,19.440
drc_eco_slice_s8,window11.gds,15,3,143.910,24.570,157.248,38.070
drc_eco_slice_s8,window12.gds,6,1,56.484,8.640,69.768,25.380
drc_eco_slice_s8,window13.gds,1,2,8.316,18.090,26.136,28.890
drc_eco_slice_s8,window14.gds,2,2,17.496,18.090,31.050,28.890
drc_eco_slice_s8,window15.gds,7,1,66.096,8.640,79.542,19.440
drc_eco_slice_s8,window16.gds,9,0,85.698,1.080,100.980,9.990
drc_eco_slice_s8,window17.gds,2,0,17.658,1.080,30.996,9.990
drc_eco_slice_s8,window18.gds,8,0,75.816,1.080,89.262,9.990
drc_eco_slice_s8,window19.gds,3,2,27.540,18.090,40.554,28.890
drc_eco_slice_s8,window20.gds,5,0,46.710,1.080,60.102,9.990
drc_eco_slice_s8,window21.gds,3,0,26.028,1.080,40.392,9.990
drc_eco_slice_s8,window22.gds,15,6,143.694,55.350,157.194,67.770
drc_eco_slice_s8,window23.gds,12,1,114.588,8.640,127.980,19.440
drc_eco_slice_s8,window24.gds,10,0,95.364,1.080,108.648,9.990
drc_eco_slice_s8,window25.gds,5,5,51.624,46.170,59.454,56.970
drc_eco_slice_s8,window26.gds,12,2,114.642,18.090,127.980,28.890
drc_eco_slice_s8,window27.gds,5,4,51.624,36.720,59.454,47.520
drc_eco_slice_s8,window28.gds,5,3,51.624,27.270,59.454,38.070
drc_eco_slice_s8,window29.gds,17,9,168.426,83.430,174.366,94.230
drc_eco_slice_s8,window30.gds,6,2,56.484,18.090,69.660,28.890
drc_eco_slice_s8,window31.gds,9,10,85.266,92.880,92.178,103.680
drc_eco_slice_s8,window32.gds,9,2,85.320,18.090,100.980,25.110
drc_eco_slice_s8,window33.gds,11,0,100.872,1.080,118.260,9.990
drc_eco_slice_s8,window34.gds,9,9,85.644,83.430,92.178,94.230
drc_eco_slice_s8,window35.gds,14,11,141.696,102.330,147.528,111.240
drc_eco_slice_s8,window36.gds,7,2,66.204,18.090,79.326,25.110
drc_eco_slice_s8,window37.gds,15,1,143.910,8.640,157.194,19.440
drc_eco_slice_s8,window38.gds,14,5,141.696,46.170,147.528,56.970
drc_eco_slice_s8,window39.gds,17,11,168.426,102.330,174.366,111.240
drc_eco_slice_s8,window40.gds,15,7,143.694,64.800,156.924,75.600
drc_eco_slice_s8,window41.gds,12,4,114.588,36.720,120.906,47.520
drc_eco_slice_s8,window42.gds,12,5,114.642,46.170,120.906,56.970
drc_eco_slice_s8,window43.gds,12,3,114.588,27.270,120.906,38.070
drc_eco_slice_s8,window44.gds,5,9,56.322,83.430,59.562,94.230
drc_eco_slice_s8,window45.gds,8,11,80.298,107.190,80.406,107.460
drc_eco_slice_s8,window46.gds,8,7,80.298,69.930,80.406,70.200
drc_eco_slice_s8,window47.gds,18,3,173.016,24.840,186.246,38.070
