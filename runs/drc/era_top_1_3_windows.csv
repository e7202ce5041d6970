run,window,column,row,x0_um,y0_um,x1_um,y1_um
era_top,window0.gds,42,3,415.098,28.620,428.436,39.960
era_top,window1.gds,42,6,414.828,55.350,428.436,69.660
era_top,window2.gds,42,4,414.666,38.610,428.382,49.950
era_top,window3.gds,41,3,400.464,28.620,418.338,39.960
era_top,window4.gds,42,5,414.720,48.330,428.436,59.670
era_top,window5.gds,41,4,400.464,38.610,418.014,49.950
era_top,window6.gds,41,12,404.946,114.750,418.446,128.520
era_top,window7.gds,42,12,414.774,117.180,428.436,128.520
era_top,window8.gds,41,11,405.054,107.460,418.392,118.800
era_top,window9.gds,43,11,424.602,107.460,438.372,118.800
era_top,window10.gds,42,13,414.666,126.900,428.436,138.240
era_top,window11.gds,46,13,449.064,126.900,468.126,138.240
era_top,window12.gds,42,2,414.774,18.900,428.490,30.240
era_top,window13.gds,41,5,404.730,48.330,418.014,59.670
era_top,window14.gds,45,12,444.420,117.180,458.136,128.520
era_top,window15.gds,42,11,414.666,107.460,428.436,118.800
era_top,window16.gds,46,12,454.464,114.750,468.126,128.520
era_top,window17.gds,43,12,424.116,117.180,438.102,128.520
era_top,window18.gds,43,3,425.142,28.620,438.210,39.960
era_top,window19.gds,42,14,414.720,136.890,428.436,146.880
era_top,window20.gds,43,5,424.602,48.330,438.048,59.670
era_top,window21.gds,41,13,399.168,126.900,418.392,138.240
era_top,window22.gds,44,13,434.646,126.900,449.172,138.240
era_top,window23.gds,44,12,434.484,117.180,449.172,128.520
era_top,window24.gds,41,2,400.464,18.900,418.500,30.240
era_top,window25.gds,43,4,424.602,38.610,438.426,49.950
era_top,window26.gds,44,11,433.782,107.460,448.254,118.800
era_top,window27.gds,45,14,444.420,136.890,458.190,146.880
era_top,window28.gds,43,13,424.116,126.900,438.210,138.240
era_top,window29.gds,43,10,424.656,97.470,438.264,108.810
era_top,window30.gds,43,6,424.602,58.320,437.616,69.660
era_top,window31.gds,45,13,444.420,126.900,458.028,138.240
era_top,window32.gds,46,11,454.410,107.460,468.126,118.800
era_top,window33.gds,43,14,424.116,136.890,438.372,146.880
era_top,window34.gds,41,6,408.834,58.320,418.230,69.660
era_top,window35.gds,42,7,414.720,68.040,433.890,79.380
era_top,window36.gds,46,14,449.064,136.890,468.072,146.880
era_top,window37.gds,45,11,444.636,107.460,458.028,118.800
era_top,window38.gds,41,14,399.168,136.890,418.500,146.880
era_top,window39.gds,42,1,414.666,9.180,428.328,20.520
era_top,window40.gds,43,8,424.602,77.760,438.372,89.100
era_top,window41.gds,46,10,454.410,97.470,468.126,108.810
era_top,window42.gds,42,8,414.774,77.760,428.436,89.100
era_top,window43.gds,41,1,400.464,9.180,418.500,20.520
era_top,window44.gds,43,1,424.602,9.180,438.210,20.520
era_top,window45.gds,43,2,424.656,18.900,438.102,30.240
era_top,window46.gds,44,14,434.484,136.890,449.172,146.880
era_top,window47.gds,43,9,424.548,87.750,438.642,99.090
era_top,window48.gds,40,12,395.010,117.180,408.402,128.520
era_top,window49.gds,43,7,424.710,68.040,438.372,79.380
era_top,window50.gds,42,9,414.666,85.590,428.436,99.090
era_top,window51.gds,40,13,395.064,126.900,408.618,138.240
era_top,window52.gds,44,10,433.782,97.470,448.254,108.810
era_top,window53.gds,44,9,434.484,87.750,448.146,99.090
era_top,window54.gds,42,10,414.828,97.470,433.890,108.810
era_top,window55.gds,45,10,444.528,97.470,458.838,108.810
era_top,window56.gds,41,8,405.324,77.760,418.500,89.100
era_top,window57.gds,41,10,408.834,97.470,418.500,108.810
era_top,window58.gds,41,7,408.834,68.040,418.392,79.380
era_top,window59.gds,46,9,454.410,89.100,468.126,99.090
era_top,window60.gds,40,14,395.010,136.890,408.618,146.880
era_top,window61.gds,45,9,444.528,89.100,458.838,99.090
era_top,window62.gds,41,9,408.834,87.750,418.446,99.090
era_top,window63.gds,40,1,395.226,9.180,408.564,20.520
era_top,window64.gds,31,12,305.586,115.290,319.950,128.520
era_top,window65.gds,55,12,543.780,117.180,557.172,128.520
era_top,window66.gds,32,12,315.630,117.180,329.076,128.520
era_top,window67.gds,44,6,434.646,58.320,439.128,69.660
era_top,window68.gds,53,12,523.908,117.180,537.354,128.520
era_top,window69.gds,47,13,464.670,126.900,477.846,138.240
era_top,window70.gds,28,12,275.940,115.290,289.386,128.520
era_top,window71.gds,44,5,434.592,48.330,439.128,59.670
era_top,window72.gds,26,12,256.176,115.290,269.568,128.520
era_top,window73.gds,40,3,395.010,28.620,408.510,39.960
era_top,window74.gds,42,0,414.936,4.320,428.274,10.530
era_top,window75.gds,54,12,533.844,117.180,548.964,128.520
era_top,window76.gds,43,0,424.602,4.320,438.156,10.530
era_top,window77.gds,30,12,295.650,117.180,309.366,128.520
era_top,window78.gds,40,4,395.064,38.610,408.564,49.950
era_top,window79.gds,41,0,400.464,4.320,418.500,10.530
era_top,window80.gds,27,12,266.058,117.180,279.504,128.520
era_top,window81.gds,56,12,553.608,115.290,567.054,128.520
era_top,window82.gds,33,12,324.324,117.180,339.066,128.520
era_top,window83.gds,59,12,583.470,115.290,596.916,128.520
era_top,window84.gds,39,12,384.858,117.180,399.276,128.520
era_top,window85.gds,40,2,395.118,18.900,408.618,30.240
era_top,window86.gds,47,10,464.238,97.470,477.036,108.810
era_top,window87.gds,19,13,186.786,126.900,200.070,138.240
era_top,window88.gds,19,12,186.678,116.910,200.772,128.520
era_top,window89.gds,48,13,474.012,126.900,487.782,138.240
era_top,window90.gds,39,13,384.858,126.900,399.276,138.240
era_top,window91.gds,57,12,563.598,117.180,577.044,128.520
era_top,window92.gds,56,13,548.856,126.900,567.270,138.240
era_top,window93.gds,68,14,672.246,136.890,686.124,146.880
era_top,window94.gds,58,12,573.642,117.180,586.980,128.520
era_top,window95.gds,31,13,305.748,126.900,324.432,138.240
era_top,window96.gds,52,12,514.026,117.180,527.472,128.520
era_top,window97.gds,29,12,286.038,117.180,299.484,128.520
era_top,window98.gds,38,12,375.030,115.290,388.692,128.520
era_top,window99.gds,25,12,246.186,117.180,259.632,128.520
era_top,window100.gds,44,3,434.700,28.620,439.128,39.960
era_top,window101.gds,49,12,484.272,117.180,499.068,128.520
era_top,window102.gds,40,5,395.010,48.330,408.078,59.670
era_top,window103.gds,51,12,503.874,115.290,517.536,128.520
era_top,window104.gds,44,2,434.484,18.900,439.128,30.240
era_top,window105.gds,68,13,672.786,126.900,686.502,138.240
era_top,window106.gds,32,13,315.630,126.900,329.130,138.240
era_top,window107.gds,57,13,563.598,126.900,577.314,138.240
era_top,window108.gds,39,14,385.074,136.890,399.276,146.880
era_top,window109.gds,48,14,474.012,136.890,487.782,146.880
era_top,window110.gds,38,13,374.220,126.900,388.584,138.240
era_top,window111.gds,49,13,484.272,126.900,499.068,138.240
era_top,window112.gds,47,9,464.292,87.750,477.036,99.090
era_top,window113.gds,40,0,395.280,4.320,408.564,10.530
era_top,window114.gds,40,11,395.496,115.020,408.132,118.800
era_top,window115.gds,26,13,255.960,126.900,274.536,138.240
era_top,window116.gds,54,13,533.898,126.900,548.964,138.240
era_top,window117.gds,50,13,494.154,126.900,507.762,138.240
era_top,window118.gds,30,13,295.812,126.900,309.258,138.240
era_top,window119.gds,37,12,365.256,117.180,378.864,128.520
era_top,window120.gds,60,12,593.352,117.180,606.798,128.520
era_top,window121.gds,44,8,434.538,77.760,439.128,89.100
era_top,window122.gds,55,13,543.780,126.900,557.226,138.240
era_top,window123.gds,58,13,573.588,126.900,586.980,138.240
era_top,window124.gds,76,0,751.896,0.540,765.612,10.530
era_top,window125.gds,55,0,543.618,0.540,557.280,10.530
era_top,window126.gds,53,13,523.908,126.900,537.354,138.240
era_top,window127.gds,36,12,352.728,115.290,368.766,128.520
era_top,window128.gds,59,13,583.470,126.900,598.860,138.240
era_top,window129.gds,20,12,196.290,117.180,210.384,128.520
era_top,window130.gds,29,13,285.876,126.900,299.484,138.240
era_top,window131.gds,67,14,662.796,136.890,676.350,146.880
era_top,window132.gds,49,14,484.272,136.890,499.068,146.880
era_top,window133.gds,27,0,266.274,0.540,279.504,10.530
era_top,window134.gds,61,12,603.288,115.290,616.734,128.520
era_top,window135.gds,63,12,623.160,117.180,636.552,128.520
era_top,window136.gds,26,11,256.230,107.460,269.406,118.800
era_top,window137.gds,8,0,77.544,0.540,91.206,10.530
era_top,window138.gds,69,12,682.452,117.180,698.652,128.520
era_top,window139.gds,31,11,305.586,112.590,318.276,118.800
era_top,window140.gds,32,11,315.792,107.460,328.428,118.800
era_top,window141.gds,74,12,732.240,115.290,745.686,128.520
era_top,window142.gds,23,12,226.368,115.290,239.814,128.520
era_top,window143.gds,65,12,642.330,117.180,656.424,128.520
era_top,window144.gds,28,13,274.428,126.900,289.386,138.240
era_top,window145.gds,24,12,236.304,117.180,249.696,128.520
era_top,window146.gds,61,13,598.752,126.900,616.734,138.240
era_top,window147.gds,29,11,285.714,107.460,299.214,118.800
era_top,window148.gds,58,11,573.858,112.590,586.548,118.800
era_top,window149.gds,38,14,374.220,136.890,388.692,146.880
era_top,window150.gds,30,11,295.650,107.460,309.042,118.800
era_top,window151.gds,63,13,623.106,126.900,636.498,138.240
era_top,window152.gds,62,13,613.224,126.900,626.670,138.240
era_top,window153.gds,56,0,553.554,0.540,567.054,10.530
era_top,window154.gds,37,13,365.256,126.900,378.702,138.240
era_top,window155.gds,18,12,174.636,117.180,190.242,128.520
era_top,window156.gds,64,13,633.042,126.900,648.756,138.240
era_top,window157.gds,23,13,224.532,126.900,239.814,138.240
era_top,window158.gds,22,12,216.432,117.180,229.878,128.520
era_top,window159.gds,54,11,532.926,112.590,547.074,118.800
era_top,window160.gds,16,12,156.924,115.290,170.370,128.520
era_top,window161.gds,37,14,365.256,136.890,378.648,146.880
era_top,window162.gds,71,12,702.540,115.290,715.932,128.520
era_top,window163.gds,55,11,544.104,107.460,557.172,118.800
era_top,window164.gds,12,12,117.342,117.180,130.680,128.520
era_top,window165.gds,17,12,166.860,117.180,180.306,128.520
era_top,window166.gds,54,0,533.682,0.540,547.452,10.530
era_top,window167.gds,56,11,553.878,107.460,566.946,118.800
era_top,window168.gds,35,11,345.870,107.460,358.776,118.800
era_top,window169.gds,24,13,236.358,126.900,249.696,138.240
era_top,window170.gds,52,14,514.080,136.890,527.310,146.880
era_top,window171.gds,14,13,137.106,126.900,150.228,138.240
era_top,window172.gds,73,13,722.412,126.900,735.696,138.240
era_top,window173.gds,77,0,761.886,0.540,775.440,10.530
era_top,window174.gds,55,14,543.780,136.890,557.226,146.880
era_top,window175.gds,34,14,335.502,136.890,349.380,146.880
era_top,window176.gds,54,14,533.844,136.890,548.964,146.880
era_top,window177.gds,6,0,57.618,0.540,71.226,10.530
era_top,window178.gds,16,14,156.924,136.890,174.744,146.880
era_top,window179.gds,13,11,127.224,112.860,141.804,118.800
era_top,window180.gds,21,13,206.550,126.900,224.640,138.240
era_top,window181.gds,61,14,598.752,136.890,616.734,146.880
era_top,window182.gds,68,11,672.894,107.460,685.800,118.800
era_top,window183.gds,65,14,642.978,136.890,656.424,146.880
era_top,window184.gds,24,14,236.358,136.890,249.750,146.880
era_top,window185.gds,29,14,285.876,136.890,299.484,146.880
era_top,window186.gds,51,11,503.874,112.590,517.428,118.800
era_top,window187.gds,79,13,781.812,126.900,798.444,138.240
era_top,window188.gds,76,11,752.112,107.460,765.504,118.800
era_top,window189.gds,9,11,87.372,107.460,100.494,118.800
era_top,window190.gds,18,11,174.258,112.590,190.080,118.800
era_top,window191.gds,73,14,722.304,136.890,735.696,146.880
era_top,window192.gds,40,8,400.464,85.050,408.186,85.860
era_top,window193.gds,81,11,799.470,112.860,815.076,118.800
era_top,window194.gds,82,11,811.620,107.460,825.066,118.800
era_top,window195.gds,81,12,798.336,117.180,815.076,128.520
era_top,window196.gds,82,12,811.620,117.180,824.580,128.520
era_top,window197.gds,82,14,811.566,136.890,824.796,146.880
era_top,window198.gds,47,7,474.552,73.980,474.660,74.250
era_top,window199.gds,19,5,186.678,48.330,193.104,59.670
era_top,window200.gds,12,1,117.234,9.180,130.680,20.520
era_top,window201.gds,23,1,226.206,9.180,239.976,20.520
era_top,window202.gds,14,10,141.696,102.870,141.804,103.140
era_top,window203.gds,87,0,861.624,5.400,871.776,10.530
era_top,window204.gds,80,10,799.470,103.140,799.578,103.410
era_top,window205.gds,28,8,285.498,77.760,289.224,89.100
era_top,window206.gds,23,5,235.926,53.730,236.034,54.000
era_top,window207.gds,2,7,19.008,68.040,30.456,79.380
era_top,window208.gds,25,3,246.024,28.620,259.794,39.960
era_top,window209.gds,69,6,679.752,58.320,695.304,69.660
era_top,window210.gds,40,8,400.464,85.320,400.572,85.590
era_top,window211.gds,23,6,235.926,63.720,236.034,63.990
era_top,window212.gds,68,8,679.752,83.430,679.860,83.700
era_top,window213.gds,23,2,226.260,18.900,239.976,30.240
era_top,window214.gds,16,3,156.762,28.620,170.316,39.960
era_top,window215.gds,73,8,730.296,77.760,735.804,89.100
era_top,window216.gds,5,3,48.438,28.620,60.858,39.960
era_top,window217.gds,76,6,758.970,58.320,759.942,69.660
era_top,window218.gds,50,10,494.856,97.470,504.306,108.810
era_top,window219.gds,76,7,758.970,73.980,759.078,74.250
era_top,window220.gds,84,14,831.708,136.890,848.340,146.880
era_top,window221.gds,14,2,137.160,18.900,150.714,30.240
era_top,window222.gds,83,10,821.664,97.470,826.308,108.810
era_top,window223.gds,5,5,51.624,48.330,59.562,59.670
era_top,window224.gds,11,8,112.968,77.760,120.528,89.100
era_top,window225.gds,74,8,732.132,77.760,738.234,89.100
era_top,window226.gds,32,9,318.168,93.150,318.276,93.420
era_top,window227.gds,1,7,8.316,68.040,26.136,79.380
era_top,window228.gds,25,2,246.024,18.900,259.794,30.240
era_top,window229.gds,14,4,141.696,38.610,150.552,49.950
era_top,window230.gds,15,7,147.096,68.040,160.056,74.250
era_top,window231.gds,56,7,553.770,68.040,557.226,79.380
era_top,window232.gds,2,2,17.928,18.900,31.644,30.240
era_top,window233.gds,62,9,621.000,93.150,621.108,93.420
era_top,window234.gds,5,10,51.624,102.870,51.732,103.140
era_top,window235.gds,50,3,494.100,28.620,506.952,39.960
era_top,window236.gds,20,0,206.280,5.400,209.952,10.530
era_top,window237.gds,55,5,554.634,53.730,554.742,54.000
era_top,window238.gds,85,8,847.098,83.700,847.206,83.970
era_top,window239.gds,1,12,8.424,117.180,25.056,128.520
era_top,window240.gds,53,6,525.096,58.320,533.034,69.660
era_top,window241.gds,20,5,206.280,48.330,209.952,59.670
era_top,window242.gds,1,5,8.316,48.330,26.136,59.670
era_top,window243.gds,30,2,296.028,28.620,309.042,29.430
era_top,window244.gds,26,9,256.824,87.750,259.794,99.090
era_top,window245.gds,65,4,640.116,38.610,656.424,49.950
era_top,window246.gds,84,4,831.276,38.610,845.424,49.950
era_top,window247.gds,21,1,206.280,9.180,219.996,20.520
era_top,window248.gds,64,5,632.880,48.330,646.650,59.670
era_top,window249.gds,68,6,679.752,58.320,685.800,69.660
era_top,window250.gds,85,9,852.930,93.150,853.038,93.420
era_top,window251.gds,49,9,485.352,87.750,499.608,99.090
era_top,window252.gds,47,5,474.552,48.330,477.036,59.670
era_top,window253.gds,65,9,642.816,87.750,647.838,99.090
era_top,window254.gds,49,10,485.352,97.470,499.608,108.810
era_top,window255.gds,19,3,186.678,28.620,193.104,39.960
era_top,window256.gds,55,1,543.780,9.180,557.280,20.520
era_top,window257.gds,26,8,256.932,77.760,264.762,89.100
era_top,window258.gds,37,5,365.094,48.330,378.810,59.670
era_top,window259.gds,67,3,662.796,28.620,666.576,39.960
era_top,window260.gds,31,0,306.072,5.400,318.708,10.530
era_top,window261.gds,71,4,703.620,38.610,709.506,49.950
era_top,window262.gds,76,6,759.834,63.720,759.942,63.990
era_top,window263.gds,63,6,622.998,58.320,640.224,69.660
