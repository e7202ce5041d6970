variant,case,seed,lowest_lane,egress,trimmed,bench,best_window,windows_below
release,load_sixty,1,1.0000,0.7533,0.2475,PASS,755,0
release,load_sixty,2,1.0000,0.7429,0.2538,FAIL,756,1
release,load_sixty,3,1.0000,0.7509,0.2589,PASS,755,1
release,load_sixty,4,1.0000,0.7469,0.2677,FAIL,756,3
release,load_sixty,5,1.0000,0.7513,0.2653,PASS,757,1
release,load_sixty,6,1.0000,0.7458,0.2864,FAIL,757,3
release,load_sixty,7,1.0000,0.7459,0.2778,FAIL,756,1
release,load_sixty,8,1.0000,0.7442,0.2589,FAIL,757,3
release,load_sixty,9,1.0000,0.7535,0.2677,PASS,756,0
release,load_sixty,10,1.0000,0.7542,0.2677,PASS,758,0
release,load_sixty,11,1.0000,0.7384,0.2864,FAIL,756,4
release,load_sixty,12,1.0000,0.7411,0.2550,FAIL,755,1
release,load_sixty,13,1.0000,0.7350,0.2677,FAIL,755,3
release,load_sixty,14,1.0000,0.7459,0.2727,FAIL,756,1
release,load_sixty,15,1.0000,0.7531,0.2538,PASS,756,1
release,load_sixty,16,1.0000,0.7483,0.2653,FAIL,757,1
release,load_sixty,17,1.0000,0.7496,0.2624,FAIL,755,1
release,load_sixty,18,1.0000,0.7514,0.2677,PASS,758,2
release,load_sixty,19,1.0000,0.7495,0.2727,FAIL,755,2
release,load_sixty,20,1.0000,0.7493,0.2626,FAIL,756,1
release,load_single_sixty,1,1.0000,0.7166,0.0175,FAIL,757,9
release,load_single_sixty,2,1.0000,0.6887,0.0181,FAIL,751,11
release,load_single_sixty,3,1.0000,0.6783,0.0187,FAIL,740,12
release,load_single_sixty,4,1.0000,0.6482,0.0219,FAIL,728,12
release,load_single_sixty,5,1.0000,0.7053,0.0168,FAIL,756,11
release,load_single_sixty,6,1.0000,0.7100,0.0165,FAIL,758,9
release,load_single_sixty,7,1.0000,0.6946,0.0184,FAIL,755,10
release,load_single_sixty,8,1.0000,0.6849,0.0187,FAIL,756,11
release,load_single_sixty,9,1.0000,0.6885,0.0175,FAIL,757,9
release,load_single_sixty,10,1.0000,0.6932,0.0178,FAIL,756,10
release,load_single_sixty,11,1.0000,0.6676,0.0194,FAIL,759,11
release,load_single_sixty,12,1.0000,0.6800,0.0178,FAIL,756,10
release,load_single_sixty,13,1.0000,0.6886,0.0187,FAIL,754,11
release,load_single_sixty,14,1.0000,0.6912,0.0187,FAIL,753,11
release,load_single_sixty,15,1.0000,0.7258,0.0162,FAIL,760,10
release,load_single_sixty,16,1.0000,0.6819,0.0175,FAIL,735,12
release,load_single_sixty,17,1.0000,0.7212,0.0168,FAIL,759,9
release,load_single_sixty,18,1.0000,0.7083,0.0165,FAIL,760,10
release,load_single_sixty,19,1.0000,0.6845,0.0178,FAIL,757,10
release,load_single_sixty,20,1.0000,0.6906,0.0175,FAIL,751,11
cost_4,load_sixty,1,1.0000,0.7483,0.2772,FAIL,757,3
cost_4,load_sixty,2,1.0000,0.7374,0.2538,FAIL,756,2
cost_4,load_sixty,3,1.0000,0.7435,0.2741,FAIL,755,4
cost_4,load_sixty,4,1.0000,0.7301,0.2828,FAIL,755,5
cost_4,load_sixty,5,1.0000,0.7398,0.2602,FAIL,755,2
cost_4,load_sixty,6,1.0000,0.7515,0.2764,PASS,756,2
cost_4,load_sixty,7,1.0000,0.7379,0.2828,FAIL,756,3
cost_4,load_sixty,8,1.0000,0.7330,0.2640,FAIL,759,4
cost_4,load_sixty,9,1.0000,0.7498,0.2626,FAIL,756,1
cost_4,load_sixty,10,1.0000,0.7511,0.2727,PASS,755,2
cost_4,load_sixty,11,1.0000,0.7300,0.2814,FAIL,755,3
cost_4,load_sixty,12,1.0000,0.7456,0.2550,FAIL,757,2
cost_4,load_sixty,13,1.0000,0.7401,0.2727,FAIL,754,5
cost_4,load_sixty,14,1.0000,0.7534,0.2677,PASS,755,0
cost_4,load_sixty,15,1.0000,0.7508,0.2690,PASS,755,1
cost_4,load_sixty,16,1.0000,0.7413,0.2653,FAIL,756,2
cost_4,load_sixty,17,1.0000,0.7533,0.2574,PASS,755,0
cost_4,load_sixty,18,1.0000,0.7468,0.2525,FAIL,755,2
cost_4,load_sixty,19,1.0000,0.7415,0.2677,FAIL,755,4
cost_4,load_sixty,20,1.0000,0.7492,0.2727,FAIL,755,2
cost_4,load_single_sixty,1,1.0000,0.7313,0.0162,FAIL,757,7
cost_4,load_single_sixty,2,1.0000,0.7182,0.0165,FAIL,760,7
cost_4,load_single_sixty,3,1.0000,0.7030,0.0184,FAIL,756,10
cost_4,load_single_sixty,4,1.0000,0.6794,0.0203,FAIL,741,12
cost_4,load_single_sixty,5,1.0000,0.7299,0.0153,FAIL,758,7
cost_4,load_single_sixty,6,1.0000,0.7163,0.0168,FAIL,761,10
cost_4,load_single_sixty,7,1.0000,0.7331,0.0159,FAIL,758,6
cost_4,load_single_sixty,8,1.0000,0.7197,0.0168,FAIL,758,8
cost_4,load_single_sixty,9,1.0000,0.7180,0.0162,FAIL,759,7
cost_4,load_single_sixty,10,1.0000,0.7177,0.0168,FAIL,756,9
cost_4,load_single_sixty,11,1.0000,0.6933,0.0181,FAIL,757,8
cost_4,load_single_sixty,12,1.0000,0.7033,0.0175,FAIL,759,11
cost_4,load_single_sixty,13,1.0000,0.7132,0.0178,FAIL,758,7
cost_4,load_single_sixty,14,1.0000,0.7141,0.0181,FAIL,759,8
cost_4,load_single_sixty,15,1.0000,0.7402,0.0156,FAIL,760,5
cost_4,load_single_sixty,16,1.0000,0.7116,0.0162,FAIL,759,8
cost_4,load_single_sixty,17,1.0000,0.7330,0.0168,FAIL,759,8
cost_4,load_single_sixty,18,1.0000,0.7152,0.0162,FAIL,755,10
cost_4,load_single_sixty,19,1.0000,0.7088,0.0168,FAIL,758,8
cost_4,load_single_sixty,20,1.0000,0.7173,0.0165,FAIL,756,8
cells,load_sixty,1,1.0000,0.7481,0.2772,FAIL,756,1
cells,load_sixty,2,1.0000,0.7425,0.2589,FAIL,755,1
cells,load_sixty,3,1.0000,0.7502,0.2640,PASS,754,1
cells,load_sixty,4,1.0000,0.7351,0.2778,FAIL,756,5
cells,load_sixty,5,1.0000,0.7459,0.2653,FAIL,757,1
cells,load_sixty,6,1.0000,0.7486,0.2714,FAIL,756,2
cells,load_sixty,7,1.0000,0.7512,0.2727,PASS,757,1
cells,load_sixty,8,1.0000,0.7281,0.2792,FAIL,756,4
cells,load_sixty,9,1.0000,0.7500,0.2677,PASS,755,1
cells,load_sixty,10,1.0000,0.7452,0.2626,FAIL,755,3
cells,load_sixty,11,1.0000,0.7402,0.2714,FAIL,755,2
cells,load_sixty,12,1.0000,0.7404,0.2550,FAIL,757,3
cells,load_sixty,13,1.0000,0.7415,0.2626,FAIL,756,4
cells,load_sixty,14,1.0000,0.7523,0.2677,PASS,755,1
cells,load_sixty,15,1.0000,0.7510,0.2589,PASS,757,1
cells,load_sixty,16,1.0000,0.7411,0.2500,FAIL,755,2
cells,load_sixty,17,1.0000,0.7538,0.2673,PASS,756,0
cells,load_sixty,18,1.0000,0.7532,0.2576,PASS,757,0
cells,load_sixty,19,1.0000,0.7439,0.2677,FAIL,755,2
cells,load_sixty,20,1.0000,0.7457,0.2626,FAIL,756,2
cells,load_single_sixty,1,0.9179,0.7565,0.0162,FAIL,759,0
cells,load_single_sixty,2,0.9677,0.7565,0.0147,FAIL,761,0
cells,load_single_sixty,3,0.9206,0.7562,0.0144,FAIL,759,0
cells,load_single_sixty,4,0.9332,0.7478,0.0166,FAIL,759,1
cells,load_single_sixty,5,0.8580,0.7564,0.0147,FAIL,758,0
cells,load_single_sixty,6,0.8438,0.7564,0.0153,FAIL,760,0
cells,load_single_sixty,7,0.8377,0.7561,0.0154,FAIL,761,0
cells,load_single_sixty,8,0.9515,0.7568,0.0150,FAIL,761,0
cells,load_single_sixty,9,0.8882,0.7565,0.0164,FAIL,758,0
cells,load_single_sixty,10,0.8221,0.7561,0.0161,FAIL,758,0
cells,load_single_sixty,11,0.8966,0.7564,0.0155,FAIL,761,0
cells,load_single_sixty,12,0.8790,0.7565,0.0151,FAIL,761,0
cells,load_single_sixty,13,0.9119,0.7565,0.0149,FAIL,759,0
cells,load_single_sixty,14,0.9026,0.7563,0.0154,FAIL,759,0
cells,load_single_sixty,15,0.8608,0.7561,0.0147,FAIL,759,0
cells,load_single_sixty,16,0.8525,0.7570,0.0137,FAIL,761,0
cells,load_single_sixty,17,0.9149,0.7562,0.0162,FAIL,758,0
cells,load_single_sixty,18,0.9257,0.7567,0.0144,FAIL,759,0
cells,load_single_sixty,19,0.9687,0.7515,0.0154,FAIL,758,2
cells,load_single_sixty,20,0.8665,0.7561,0.0153,FAIL,758,0
cells_384,load_sixty,1,1.0000,0.7538,0.2525,PASS,756,0
cells_384,load_sixty,2,1.0000,0.7538,0.2487,PASS,755,0
cells_384,load_sixty,3,1.0000,0.7485,0.2487,FAIL,756,2
cells_384,load_sixty,4,1.0000,0.7538,0.2576,PASS,758,0
cells_384,load_sixty,5,1.0000,0.7536,0.2602,PASS,758,0
cells_384,load_sixty,6,1.0000,0.7527,0.2613,PASS,756,1
cells_384,load_sixty,7,1.0000,0.7511,0.2576,PASS,756,1
cells_384,load_sixty,8,1.0000,0.7522,0.2589,PASS,757,1
cells_384,load_sixty,9,1.0000,0.7531,0.2576,PASS,756,0
cells_384,load_sixty,10,1.0000,0.7534,0.2525,PASS,757,0
cells_384,load_sixty,11,1.0000,0.7488,0.2714,FAIL,756,2
cells_384,load_sixty,12,1.0000,0.7443,0.2600,FAIL,754,1
cells_384,load_sixty,13,1.0000,0.7492,0.2677,FAIL,756,2
cells_384,load_sixty,14,1.0000,0.7498,0.2576,FAIL,756,1
cells_384,load_sixty,15,1.0000,0.7527,0.2589,PASS,755,1
cells_384,load_sixty,16,1.0000,0.7445,0.2704,FAIL,755,3
cells_384,load_sixty,17,1.0000,0.7504,0.2624,PASS,756,1
cells_384,load_sixty,18,1.0000,0.7538,0.2475,PASS,755,0
cells_384,load_sixty,19,1.0000,0.7502,0.2576,PASS,755,1
cells_384,load_sixty,20,1.0000,0.7521,0.2525,PASS,755,1
cells_384,load_single_sixty,1,0.7629,0.7561,0.0156,FAIL,759,0
cells_384,load_single_sixty,2,0.9306,0.7451,0.0146,FAIL,758,2
cells_384,load_single_sixty,3,0.8140,0.7530,0.0147,FAIL,760,1
cells_384,load_single_sixty,4,0.8857,0.7559,0.0160,FAIL,759,0
cells_384,load_single_sixty,5,0.7888,0.7564,0.0155,FAIL,760,0
cells_384,load_single_sixty,6,0.7153,0.7561,0.0144,FAIL,759,0
cells_384,load_single_sixty,7,0.7506,0.7559,0.0158,FAIL,760,0
cells_384,load_single_sixty,8,0.8598,0.7567,0.0147,FAIL,759,0
cells_384,load_single_sixty,9,0.8342,0.7562,0.0155,FAIL,758,0
cells_384,load_single_sixty,10,0.7501,0.7556,0.0171,FAIL,759,0
cells_384,load_single_sixty,11,0.8180,0.7564,0.0146,FAIL,759,0
cells_384,load_single_sixty,12,0.7604,0.7559,0.0152,FAIL,761,0
cells_384,load_single_sixty,13,0.7231,0.7566,0.0134,FAIL,758,0
cells_384,load_single_sixty,14,0.7820,0.7559,0.0160,FAIL,757,0
cells_384,load_single_sixty,15,0.7201,0.7559,0.0143,FAIL,759,0
cells_384,load_single_sixty,16,0.7355,0.7559,0.0144,FAIL,757,0
cells_384,load_single_sixty,17,0.8577,0.7544,0.0158,FAIL,758,1
cells_384,load_single_sixty,18,0.7802,0.7558,0.0145,FAIL,758,0
cells_384,load_single_sixty,19,0.8101,0.7558,0.0147,FAIL,760,0
cells_384,load_single_sixty,20,0.8073,0.7569,0.0152,FAIL,761,0
cells_desc_56,load_sixty,1,1.0000,0.7481,0.2772,FAIL,756,1
cells_desc_56,load_sixty,2,1.0000,0.7425,0.2589,FAIL,755,1
cells_desc_56,load_sixty,3,1.0000,0.7502,0.2640,PASS,754,1
cells_desc_56,load_sixty,4,1.0000,0.7351,0.2778,FAIL,756,5
cells_desc_56,load_sixty,5,1.0000,0.7459,0.2653,FAIL,757,1
cells_desc_56,load_sixty,6,1.0000,0.7486,0.2714,FAIL,756,2
cells_desc_56,load_sixty,7,1.0000,0.7512,0.2727,PASS,757,1
cells_desc_56,load_sixty,8,1.0000,0.7281,0.2792,FAIL,756,4
cells_desc_56,load_sixty,9,1.0000,0.7500,0.2677,PASS,755,1
cells_desc_56,load_sixty,10,1.0000,0.7452,0.2626,FAIL,755,3
cells_desc_56,load_sixty,11,1.0000,0.7402,0.2714,FAIL,755,2
cells_desc_56,load_sixty,12,1.0000,0.7404,0.2550,FAIL,757,3
cells_desc_56,load_sixty,13,1.0000,0.7415,0.2626,FAIL,756,4
cells_desc_56,load_sixty,14,1.0000,0.7523,0.2677,PASS,755,1
cells_desc_56,load_sixty,15,1.0000,0.7510,0.2589,PASS,757,1
cells_desc_56,load_sixty,16,1.0000,0.7411,0.2500,FAIL,755,2
cells_desc_56,load_sixty,17,1.0000,0.7538,0.2673,PASS,756,0
cells_desc_56,load_sixty,18,1.0000,0.7532,0.2576,PASS,757,0
cells_desc_56,load_sixty,19,1.0000,0.7439,0.2677,FAIL,755,2
cells_desc_56,load_sixty,20,1.0000,0.7457,0.2626,FAIL,756,2
cells_desc_56,load_single_sixty,1,1.0000,0.7485,0.0162,FAIL,761,5
cells_desc_56,load_single_sixty,2,1.0000,0.7535,0.0152,PASS,759,2
cells_desc_56,load_single_sixty,3,1.0000,0.7500,0.0156,PASS,760,2
cells_desc_56,load_single_sixty,4,1.0000,0.7534,0.0162,PASS,760,1
cells_desc_56,load_single_sixty,5,1.0000,0.7501,0.0156,PASS,758,4
cells_desc_56,load_single_sixty,6,1.0000,0.7538,0.0146,PASS,760,2
cells_desc_56,load_single_sixty,7,0.9992,0.7538,0.0159,FAIL,760,3
cells_desc_56,load_single_sixty,8,1.0000,0.7441,0.0156,FAIL,760,4
cells_desc_56,load_single_sixty,9,1.0000,0.7522,0.0162,PASS,758,1
cells_desc_56,load_single_sixty,10,1.0000,0.7457,0.0156,FAIL,758,3
cells_desc_56,load_single_sixty,11,1.0000,0.7506,0.0162,PASS,758,3
cells_desc_56,load_single_sixty,12,1.0000,0.7444,0.0159,FAIL,760,2
cells_desc_56,load_single_sixty,13,1.0000,0.7493,0.0156,FAIL,759,4
cells_desc_56,load_single_sixty,14,1.0000,0.7462,0.0171,FAIL,757,4
cells_desc_56,load_single_sixty,15,1.0000,0.7548,0.0149,PASS,759,1
cells_desc_56,load_single_sixty,16,1.0000,0.7538,0.0143,PASS,760,3
cells_desc_56,load_single_sixty,17,1.0000,0.7471,0.0156,FAIL,759,2
cells_desc_56,load_single_sixty,18,1.0000,0.7538,0.0143,PASS,759,2
cells_desc_56,load_single_sixty,19,1.0000,0.7401,0.0162,FAIL,759,3
cells_desc_56,load_single_sixty,20,1.0000,0.7488,0.0162,FAIL,760,2
cells_desc_56_384,load_sixty,1,1.0000,0.7538,0.2525,PASS,756,0
cells_desc_56_384,load_sixty,2,1.0000,0.7538,0.2487,PASS,755,0
cells_desc_56_384,load_sixty,3,1.0000,0.7485,0.2487,FAIL,756,2
cells_desc_56_384,load_sixty,4,1.0000,0.7538,0.2576,PASS,758,0
cells_desc_56_384,load_sixty,5,1.0000,0.7536,0.2602,PASS,758,0
cells_desc_56_384,load_sixty,6,1.0000,0.7527,0.2613,PASS,756,1
cells_desc_56_384,load_sixty,7,1.0000,0.7511,0.2576,PASS,756,1
cells_desc_56_384,load_sixty,8,1.0000,0.7522,0.2589,PASS,757,1
cells_desc_56_384,load_sixty,9,1.0000,0.7531,0.2576,PASS,756,0
cells_desc_56_384,load_sixty,10,1.0000,0.7534,0.2525,PASS,757,0
cells_desc_56_384,load_sixty,11,1.0000,0.7488,0.2714,FAIL,756,2
cells_desc_56_384,load_sixty,12,1.0000,0.7443,0.2600,FAIL,754,1
cells_desc_56_384,load_sixty,13,1.0000,0.7492,0.2677,FAIL,756,2
cells_desc_56_384,load_sixty,14,1.0000,0.7498,0.2576,FAIL,756,1
cells_desc_56_384,load_sixty,15,1.0000,0.7527,0.2589,PASS,755,1
cells_desc_56_384,load_sixty,16,1.0000,0.7445,0.2704,FAIL,755,3
cells_desc_56_384,load_sixty,17,1.0000,0.7504,0.2624,PASS,756,1
cells_desc_56_384,load_sixty,18,1.0000,0.7538,0.2475,PASS,755,0
cells_desc_56_384,load_sixty,19,1.0000,0.7502,0.2576,PASS,755,1
cells_desc_56_384,load_sixty,20,1.0000,0.7521,0.2525,PASS,755,1
cells_desc_56_384,load_single_sixty,1,1.0000,0.7452,0.0152,FAIL,759,5
cells_desc_56_384,load_single_sixty,2,0.9982,0.7460,0.0156,FAIL,760,2
cells_desc_56_384,load_single_sixty,3,1.0000,0.7459,0.0159,FAIL,761,3
cells_desc_56_384,load_single_sixty,4,1.0000,0.7362,0.0165,FAIL,761,4
cells_desc_56_384,load_single_sixty,5,1.0000,0.7522,0.0159,PASS,758,3
cells_desc_56_384,load_single_sixty,6,0.9936,0.7568,0.0137,FAIL,760,0
cells_desc_56_384,load_single_sixty,7,0.9762,0.7418,0.0162,FAIL,761,3
cells_desc_56_384,load_single_sixty,8,0.9925,0.7539,0.0147,FAIL,761,3
cells_desc_56_384,load_single_sixty,9,0.9953,0.7369,0.0163,FAIL,758,3
cells_desc_56_384,load_single_sixty,10,0.9941,0.7483,0.0160,FAIL,760,2
cells_desc_56_384,load_single_sixty,11,0.9946,0.7373,0.0153,FAIL,759,4
cells_desc_56_384,load_single_sixty,12,0.9865,0.7526,0.0154,FAIL,760,3
cells_desc_56_384,load_single_sixty,13,1.0000,0.7387,0.0146,FAIL,761,3
cells_desc_56_384,load_single_sixty,14,1.0000,0.7508,0.0156,PASS,759,2
cells_desc_56_384,load_single_sixty,15,0.9922,0.7404,0.0163,FAIL,759,2
cells_desc_56_384,load_single_sixty,16,0.9938,0.7513,0.0150,FAIL,758,3
cells_desc_56_384,load_single_sixty,17,1.0000,0.7476,0.0162,FAIL,760,3
cells_desc_56_384,load_single_sixty,18,0.9943,0.7536,0.0141,FAIL,759,2
cells_desc_56_384,load_single_sixty,19,1.0000,0.7509,0.0153,PASS,760,2
cells_desc_56_384,load_single_sixty,20,1.0000,0.7460,0.0152,FAIL,761,3
priority_split_40,load_sixty,1,1.0000,0.7481,0.2772,FAIL,756,1
priority_split_40,load_sixty,2,1.0000,0.7425,0.2589,FAIL,755,1
priority_split_40,load_sixty,3,1.0000,0.7502,0.2640,PASS,754,1
priority_split_40,load_sixty,4,1.0000,0.7351,0.2778,FAIL,756,5
priority_split_40,load_sixty,5,1.0000,0.7459,0.2653,FAIL,757,1
priority_split_40,load_sixty,6,1.0000,0.7486,0.2714,FAIL,756,2
priority_split_40,load_sixty,7,1.0000,0.7512,0.2727,PASS,757,1
priority_split_40,load_sixty,8,1.0000,0.7281,0.2792,FAIL,756,4
priority_split_40,load_sixty,9,1.0000,0.7500,0.2677,PASS,755,1
priority_split_40,load_sixty,10,1.0000,0.7452,0.2626,FAIL,755,3
priority_split_40,load_sixty,11,1.0000,0.7402,0.2714,FAIL,755,2
priority_split_40,load_sixty,12,1.0000,0.7404,0.2550,FAIL,757,3
priority_split_40,load_sixty,13,1.0000,0.7415,0.2626,FAIL,756,4
priority_split_40,load_sixty,14,1.0000,0.7523,0.2677,PASS,755,1
priority_split_40,load_sixty,15,1.0000,0.7510,0.2589,PASS,757,1
priority_split_40,load_sixty,16,1.0000,0.7411,0.2500,FAIL,755,2
priority_split_40,load_sixty,17,1.0000,0.7538,0.2673,PASS,756,0
priority_split_40,load_sixty,18,1.0000,0.7532,0.2576,PASS,757,0
priority_split_40,load_sixty,19,1.0000,0.7439,0.2677,FAIL,755,2
priority_split_40,load_sixty,20,1.0000,0.7457,0.2626,FAIL,756,2
priority_split_40,load_single_sixty,1,0.9603,0.7491,0.0145,FAIL,761,3
priority_split_40,load_single_sixty,2,0.9707,0.7403,0.0173,FAIL,760,4
priority_split_40,load_single_sixty,3,0.9098,0.7470,0.0156,FAIL,759,5
priority_split_40,load_single_sixty,4,0.9607,0.7335,0.0175,FAIL,761,4
priority_split_40,load_single_sixty,5,0.9673,0.7436,0.0154,FAIL,759,5
priority_split_40,load_single_sixty,6,0.8764,0.7497,0.0155,FAIL,760,2
priority_split_40,load_single_sixty,7,0.9502,0.7332,0.0167,FAIL,762,5
priority_split_40,load_single_sixty,8,0.9880,0.7511,0.0158,FAIL,760,2
priority_split_40,load_single_sixty,9,0.9253,0.7397,0.0174,FAIL,758,4
priority_split_40,load_single_sixty,10,0.9240,0.7492,0.0151,FAIL,761,4
priority_split_40,load_single_sixty,11,0.9456,0.7507,0.0157,FAIL,764,1
priority_split_40,load_single_sixty,12,0.9483,0.7545,0.0154,FAIL,760,1
priority_split_40,load_single_sixty,13,0.9317,0.7506,0.0153,FAIL,760,3
priority_split_40,load_single_sixty,14,0.9549,0.7414,0.0166,FAIL,759,6
priority_split_40,load_single_sixty,15,0.9191,0.7449,0.0162,FAIL,760,3
priority_split_40,load_single_sixty,16,0.8842,0.7518,0.0146,FAIL,761,2
priority_split_40,load_single_sixty,17,0.9669,0.7391,0.0170,FAIL,759,5
priority_split_40,load_single_sixty,18,0.9938,0.7488,0.0150,FAIL,760,3
priority_split_40,load_single_sixty,19,0.9958,0.7508,0.0153,FAIL,761,3
priority_split_40,load_single_sixty,20,0.9247,0.7472,0.0157,FAIL,759,5
header_64,load_sixty,1,1.0000,0.7177,0.2723,FAIL,755,8
header_64,load_sixty,2,1.0000,0.7178,0.2741,FAIL,756,4
header_64,load_sixty,3,1.0000,0.7093,0.2843,FAIL,756,6
header_64,load_sixty,4,1.0000,0.6949,0.2980,FAIL,756,8
header_64,load_sixty,5,1.0000,0.6996,0.2959,FAIL,754,6
header_64,load_sixty,6,1.0000,0.7313,0.2965,FAIL,756,4
header_64,load_sixty,7,1.0000,0.7322,0.2778,FAIL,756,6
header_64,load_sixty,8,1.0000,0.7157,0.2843,FAIL,756,5
header_64,load_sixty,9,1.0000,0.7261,0.2828,FAIL,755,3
header_64,load_sixty,10,1.0000,0.7252,0.2929,FAIL,757,6
header_64,load_sixty,11,1.0000,0.7119,0.2915,FAIL,758,8
header_64,load_sixty,12,1.0000,0.7404,0.2600,FAIL,755,3
header_64,load_sixty,13,1.0000,0.6980,0.2929,FAIL,754,6
header_64,load_sixty,14,1.0000,0.7274,0.2778,FAIL,755,5
header_64,load_sixty,15,1.0000,0.7218,0.2843,FAIL,755,7
header_64,load_sixty,16,1.0000,0.6953,0.2755,FAIL,755,7
header_64,load_sixty,17,1.0000,0.7464,0.2574,FAIL,755,1
header_64,load_sixty,18,1.0000,0.7175,0.2778,FAIL,755,7
header_64,load_sixty,19,1.0000,0.7195,0.2778,FAIL,756,5
header_64,load_sixty,20,1.0000,0.7390,0.2778,FAIL,755,3
header_64,load_single_sixty,1,1.0000,0.7415,0.0152,FAIL,760,3
header_64,load_single_sixty,2,1.0000,0.7330,0.0149,FAIL,761,3
header_64,load_single_sixty,3,1.0000,0.7446,0.0156,FAIL,760,3
header_64,load_single_sixty,4,1.0000,0.7374,0.0156,FAIL,756,7
header_64,load_single_sixty,5,1.0000,0.7329,0.0165,FAIL,763,6
header_64,load_single_sixty,6,1.0000,0.7458,0.0159,FAIL,760,2
header_64,load_single_sixty,7,0.9989,0.7237,0.0181,FAIL,760,7
header_64,load_single_sixty,8,1.0000,0.7492,0.0159,FAIL,760,4
header_64,load_single_sixty,9,1.0000,0.7340,0.0159,FAIL,759,4
header_64,load_single_sixty,10,1.0000,0.7374,0.0165,FAIL,757,5
header_64,load_single_sixty,11,1.0000,0.7399,0.0165,FAIL,760,4
header_64,load_single_sixty,12,1.0000,0.7342,0.0165,FAIL,760,3
header_64,load_single_sixty,13,1.0000,0.7322,0.0159,FAIL,761,6
header_64,load_single_sixty,14,1.0000,0.7476,0.0159,FAIL,760,3
header_64,load_single_sixty,15,1.0000,0.7438,0.0162,FAIL,760,4
header_64,load_single_sixty,16,1.0000,0.7310,0.0156,FAIL,759,3
header_64,load_single_sixty,17,1.0000,0.7462,0.0156,FAIL,759,3
header_64,load_single_sixty,18,1.0000,0.7439,0.0149,FAIL,762,4
header_64,load_single_sixty,19,1.0000,0.7329,0.0159,FAIL,759,5
header_64,load_single_sixty,20,1.0000,0.7040,0.0181,FAIL,762,8
middle_half,load_sixty,1,1.0000,0.7536,0.2574,PASS,755,0
middle_half,load_sixty,2,1.0000,0.7535,0.2487,PASS,758,0
middle_half,load_sixty,3,1.0000,0.7538,0.2538,PASS,756,0
middle_half,load_sixty,4,1.0000,0.7528,0.2576,PASS,756,0
middle_half,load_sixty,5,1.0000,0.7538,0.2653,PASS,756,0
middle_half,load_sixty,6,1.0000,0.7512,0.2613,PASS,756,1
middle_half,load_sixty,7,1.0000,0.7513,0.2626,PASS,756,1
middle_half,load_sixty,8,1.0000,0.7522,0.2589,PASS,756,1
middle_half,load_sixty,9,1.0000,0.7418,0.2677,FAIL,756,1
middle_half,load_sixty,10,1.0000,0.7540,0.2677,PASS,757,0
middle_half,load_sixty,11,1.0000,0.7467,0.2714,FAIL,755,1
middle_half,load_sixty,12,1.0000,0.7540,0.2350,PASS,757,0
middle_half,load_sixty,13,1.0000,0.7442,0.2677,FAIL,756,1
middle_half,load_sixty,14,1.0000,0.7538,0.2576,PASS,755,0
middle_half,load_sixty,15,1.0000,0.7542,0.2538,PASS,759,0
middle_half,load_sixty,16,1.0000,0.7532,0.2551,PASS,756,1
middle_half,load_sixty,17,1.0000,0.7536,0.2624,PASS,757,0
middle_half,load_sixty,18,1.0000,0.7537,0.2525,PASS,755,0
middle_half,load_sixty,19,1.0000,0.7496,0.2626,FAIL,756,2
middle_half,load_sixty,20,1.0000,0.7443,0.2576,FAIL,756,1
middle_half,load_single_sixty,1,1.0000,0.7434,0.0152,FAIL,759,6
middle_half,load_single_sixty,2,1.0000,0.7567,0.0152,PASS,759,0
middle_half,load_single_sixty,3,1.0000,0.7505,0.0152,PASS,758,2
middle_half,load_single_sixty,4,1.0000,0.7539,0.0149,PASS,760,1
middle_half,load_single_sixty,5,0.9975,0.7378,0.0172,FAIL,759,4
middle_half,load_single_sixty,6,0.9898,0.7385,0.0154,FAIL,757,4
middle_half,load_single_sixty,7,0.9813,0.7491,0.0155,FAIL,760,3
middle_half,load_single_sixty,8,0.9956,0.7546,0.0150,FAIL,759,2
middle_half,load_single_sixty,9,0.9957,0.7371,0.0156,FAIL,760,4
middle_half,load_single_sixty,10,0.9849,0.7311,0.0171,FAIL,758,5
middle_half,load_single_sixty,11,0.9942,0.7372,0.0156,FAIL,760,3
middle_half,load_single_sixty,12,0.9875,0.7538,0.0154,FAIL,759,1
middle_half,load_single_sixty,13,0.9982,0.7479,0.0143,FAIL,759,4
middle_half,load_single_sixty,14,1.0000,0.7462,0.0165,FAIL,758,4
middle_half,load_single_sixty,15,0.9927,0.7450,0.0160,FAIL,758,3
middle_half,load_single_sixty,16,0.9780,0.7498,0.0140,FAIL,759,3
middle_half,load_single_sixty,17,1.0000,0.7379,0.0159,FAIL,758,5
middle_half,load_single_sixty,18,0.9930,0.7428,0.0157,FAIL,759,3
middle_half,load_single_sixty,19,1.0000,0.7457,0.0149,FAIL,760,2
middle_half,load_single_sixty,20,0.9978,0.7498,0.0150,FAIL,761,3
cell_watermark_8,load_sixty,1,1.0000,0.7539,0.2673,PASS,756,0
cell_watermark_8,load_sixty,2,1.0000,0.7535,0.2538,PASS,756,0
cell_watermark_8,load_sixty,3,1.0000,0.7537,0.2538,PASS,758,1
cell_watermark_8,load_sixty,4,1.0000,0.7542,0.2576,PASS,757,0
cell_watermark_8,load_sixty,5,1.0000,0.7536,0.2602,PASS,755,0
cell_watermark_8,load_sixty,6,1.0000,0.7533,0.2563,PASS,756,0
cell_watermark_8,load_sixty,7,1.0000,0.7536,0.2576,PASS,756,0
cell_watermark_8,load_sixty,8,1.0000,0.7522,0.2589,PASS,756,1
cell_watermark_8,load_sixty,9,1.0000,0.7538,0.2525,PASS,756,0
cell_watermark_8,load_sixty,10,1.0000,0.7542,0.2626,PASS,756,0
cell_watermark_8,load_sixty,11,1.0000,0.7515,0.2663,PASS,756,1
cell_watermark_8,load_sixty,12,1.0000,0.7529,0.2500,PASS,755,0
cell_watermark_8,load_sixty,13,1.0000,0.7430,0.2677,FAIL,756,1
cell_watermark_8,load_sixty,14,1.0000,0.7539,0.2525,PASS,755,0
cell_watermark_8,load_sixty,15,1.0000,0.7532,0.2538,PASS,755,0
cell_watermark_8,load_sixty,16,1.0000,0.7538,0.2500,PASS,757,1
cell_watermark_8,load_sixty,17,1.0000,0.7535,0.2574,PASS,756,0
cell_watermark_8,load_sixty,18,1.0000,0.7538,0.2525,PASS,755,0
cell_watermark_8,load_sixty,19,1.0000,0.7505,0.2677,PASS,755,1
cell_watermark_8,load_sixty,20,1.0000,0.7533,0.2475,PASS,755,0
cell_watermark_8,load_single_sixty,1,1.0000,0.7506,0.0156,PASS,762,3
cell_watermark_8,load_single_sixty,2,1.0000,0.7568,0.0149,PASS,759,0
cell_watermark_8,load_single_sixty,3,1.0000,0.7505,0.0152,PASS,758,2
cell_watermark_8,load_single_sixty,4,1.0000,0.7533,0.0152,PASS,760,1
cell_watermark_8,load_single_sixty,5,0.9965,0.7423,0.0163,FAIL,759,3
cell_watermark_8,load_single_sixty,6,0.9865,0.7524,0.0142,FAIL,759,1
cell_watermark_8,load_single_sixty,7,0.9813,0.7491,0.0155,FAIL,760,3
cell_watermark_8,load_single_sixty,8,0.9956,0.7546,0.0150,FAIL,759,2
cell_watermark_8,load_single_sixty,9,0.9954,0.7419,0.0153,FAIL,760,4
cell_watermark_8,load_single_sixty,10,0.9836,0.7405,0.0165,FAIL,760,5
cell_watermark_8,load_single_sixty,11,0.9942,0.7372,0.0156,FAIL,760,3
cell_watermark_8,load_single_sixty,12,0.9875,0.7538,0.0154,FAIL,759,1
cell_watermark_8,load_single_sixty,13,0.9982,0.7479,0.0143,FAIL,759,4
cell_watermark_8,load_single_sixty,14,1.0000,0.7495,0.0162,FAIL,760,3
cell_watermark_8,load_single_sixty,15,0.9931,0.7452,0.0160,FAIL,758,2
cell_watermark_8,load_single_sixty,16,0.9776,0.7502,0.0143,FAIL,759,2
cell_watermark_8,load_single_sixty,17,1.0000,0.7330,0.0162,FAIL,758,5
cell_watermark_8,load_single_sixty,18,0.9943,0.7475,0.0153,FAIL,759,3
cell_watermark_8,load_single_sixty,19,1.0000,0.7441,0.0149,FAIL,760,3
cell_watermark_8,load_single_sixty,20,0.9978,0.7564,0.0146,FAIL,761,1
low_cost_8,load_sixty,1,1.0000,0.7534,0.2723,PASS,756,1
low_cost_8,load_sixty,2,1.0000,0.7376,0.2538,FAIL,757,2
low_cost_8,load_sixty,3,1.0000,0.7361,0.2792,FAIL,755,4
low_cost_8,load_sixty,4,1.0000,0.7298,0.2828,FAIL,756,5
low_cost_8,load_sixty,5,1.0000,0.7410,0.2602,FAIL,756,1
low_cost_8,load_sixty,6,1.0000,0.7486,0.2714,FAIL,755,3
low_cost_8,load_sixty,7,1.0000,0.7330,0.2929,FAIL,756,3
low_cost_8,load_sixty,8,1.0000,0.7177,0.2843,FAIL,756,6
low_cost_8,load_sixty,9,1.0000,0.7494,0.2677,FAIL,755,1
low_cost_8,load_sixty,10,1.0000,0.7542,0.2677,PASS,756,0
low_cost_8,load_sixty,11,1.0000,0.7267,0.2814,FAIL,755,4
low_cost_8,load_sixty,12,1.0000,0.7408,0.2700,FAIL,756,2
low_cost_8,load_sixty,13,1.0000,0.7389,0.2677,FAIL,756,2
low_cost_8,load_sixty,14,1.0000,0.7523,0.2727,PASS,756,1
low_cost_8,load_sixty,15,1.0000,0.7538,0.2589,PASS,757,0
low_cost_8,load_sixty,16,1.0000,0.7312,0.2704,FAIL,756,2
low_cost_8,load_sixty,17,1.0000,0.7522,0.2723,PASS,756,1
low_cost_8,load_sixty,18,1.0000,0.7399,0.2677,FAIL,755,3
low_cost_8,load_sixty,19,1.0000,0.7388,0.2677,FAIL,755,2
low_cost_8,load_sixty,20,1.0000,0.7442,0.2677,FAIL,754,2
low_cost_8,load_single_sixty,1,1.0000,0.7264,0.0171,FAIL,754,11
low_cost_8,load_single_sixty,2,1.0000,0.6945,0.0181,FAIL,757,11
low_cost_8,load_single_sixty,3,1.0000,0.6781,0.0197,FAIL,740,12
low_cost_8,load_single_sixty,4,1.0000,0.6482,0.0222,FAIL,723,12
low_cost_8,load_single_sixty,5,1.0000,0.7248,0.0156,FAIL,756,9
low_cost_8,load_single_sixty,6,1.0000,0.7065,0.0175,FAIL,760,10
low_cost_8,load_single_sixty,7,1.0000,0.6926,0.0187,FAIL,735,12
low_cost_8,load_single_sixty,8,1.0000,0.6933,0.0184,FAIL,743,12
low_cost_8,load_single_sixty,9,1.0000,0.7082,0.0178,FAIL,758,8
low_cost_8,load_single_sixty,10,1.0000,0.6883,0.0184,FAIL,753,11
low_cost_8,load_single_sixty,11,1.0000,0.6638,0.0203,FAIL,745,12
low_cost_8,load_single_sixty,12,1.0000,0.6846,0.0181,FAIL,757,10
low_cost_8,load_single_sixty,13,1.0000,0.6935,0.0191,FAIL,754,11
low_cost_8,load_single_sixty,14,1.0000,0.6863,0.0194,FAIL,759,11
low_cost_8,load_single_sixty,15,1.0000,0.7160,0.0165,FAIL,761,9
low_cost_8,load_single_sixty,16,1.0000,0.6821,0.0178,FAIL,737,12
low_cost_8,load_single_sixty,17,1.0000,0.7240,0.0175,FAIL,757,9
low_cost_8,load_single_sixty,18,1.0000,0.7053,0.0168,FAIL,755,11
low_cost_8,load_single_sixty,19,1.0000,0.6817,0.0191,FAIL,758,10
low_cost_8,load_single_sixty,20,1.0000,0.6955,0.0175,FAIL,760,11
low_cost_8_384,load_sixty,1,1.0000,0.7541,0.2426,PASS,756,0
low_cost_8_384,load_sixty,2,1.0000,0.7531,0.2538,PASS,758,1
low_cost_8_384,load_sixty,3,1.0000,0.7438,0.2487,FAIL,756,2
low_cost_8_384,load_sixty,4,1.0000,0.7479,0.2677,FAIL,756,1
low_cost_8_384,load_sixty,5,1.0000,0.7492,0.2653,FAIL,756,2
low_cost_8_384,load_sixty,6,1.0000,0.7542,0.2613,PASS,756,0
low_cost_8_384,load_sixty,7,1.0000,0.7509,0.2626,PASS,757,1
low_cost_8_384,load_sixty,8,1.0000,0.7481,0.2589,FAIL,755,2
low_cost_8_384,load_sixty,9,1.0000,0.7532,0.2626,PASS,756,0
low_cost_8_384,load_sixty,10,1.0000,0.7493,0.2626,FAIL,758,2
low_cost_8_384,load_sixty,11,1.0000,0.7499,0.2563,FAIL,755,1
low_cost_8_384,load_sixty,12,1.0000,0.7424,0.2700,FAIL,757,3
low_cost_8_384,load_sixty,13,1.0000,0.7532,0.2626,PASS,757,1
low_cost_8_384,load_sixty,14,1.0000,0.7492,0.2576,FAIL,755,2
low_cost_8_384,load_sixty,15,1.0000,0.7538,0.2741,PASS,755,0
low_cost_8_384,load_sixty,16,1.0000,0.7422,0.2449,FAIL,756,3
low_cost_8_384,load_sixty,17,1.0000,0.7503,0.2723,PASS,756,1
low_cost_8_384,load_sixty,18,1.0000,0.7528,0.2626,PASS,755,2
low_cost_8_384,load_sixty,19,1.0000,0.7517,0.2525,PASS,756,1
low_cost_8_384,load_sixty,20,1.0000,0.7521,0.2576,PASS,756,1
low_cost_8_384,load_single_sixty,1,1.0000,0.7362,0.0159,FAIL,763,6
low_cost_8_384,load_single_sixty,2,1.0000,0.7415,0.0156,FAIL,759,6
low_cost_8_384,load_single_sixty,3,1.0000,0.6978,0.0187,FAIL,757,11
low_cost_8_384,load_single_sixty,4,1.0000,0.6942,0.0187,FAIL,757,10
low_cost_8_384,load_single_sixty,5,1.0000,0.7307,0.0159,FAIL,758,7
low_cost_8_384,load_single_sixty,6,1.0000,0.7205,0.0159,FAIL,758,8
low_cost_8_384,load_single_sixty,7,1.0000,0.6995,0.0191,FAIL,759,8
low_cost_8_384,load_single_sixty,8,1.0000,0.7163,0.0162,FAIL,762,8
low_cost_8_384,load_single_sixty,9,1.0000,0.7323,0.0153,FAIL,758,9
low_cost_8_384,load_single_sixty,10,1.0000,0.7274,0.0162,FAIL,760,9
low_cost_8_384,load_single_sixty,11,1.0000,0.6986,0.0178,FAIL,756,10
low_cost_8_384,load_single_sixty,12,1.0000,0.7080,0.0168,FAIL,758,7
low_cost_8_384,load_single_sixty,13,1.0000,0.7248,0.0172,FAIL,762,8
low_cost_8_384,load_single_sixty,14,1.0000,0.6960,0.0187,FAIL,757,11
low_cost_8_384,load_single_sixty,15,1.0000,0.7218,0.0159,FAIL,760,7
low_cost_8_384,load_single_sixty,16,1.0000,0.6968,0.0172,FAIL,758,10
low_cost_8_384,load_single_sixty,17,1.0000,0.7229,0.0168,FAIL,759,7
low_cost_8_384,load_single_sixty,18,1.0000,0.7194,0.0159,FAIL,762,8
low_cost_8_384,load_single_sixty,19,1.0000,0.7128,0.0159,FAIL,758,6
low_cost_8_384,load_single_sixty,20,1.0000,0.7103,0.0171,FAIL,759,10
low_cost_4_384,load_sixty,1,1.0000,0.7541,0.2426,PASS,756,0
low_cost_4_384,load_sixty,2,1.0000,0.7528,0.2538,PASS,755,0
low_cost_4_384,load_sixty,3,1.0000,0.7485,0.2589,FAIL,756,2
low_cost_4_384,load_sixty,4,1.0000,0.7540,0.2576,PASS,758,0
low_cost_4_384,load_sixty,5,1.0000,0.7508,0.2653,PASS,756,2
low_cost_4_384,load_sixty,6,1.0000,0.7503,0.2663,PASS,756,1
low_cost_4_384,load_sixty,7,1.0000,0.7519,0.2677,PASS,758,1
low_cost_4_384,load_sixty,8,1.0000,0.7531,0.2589,PASS,757,1
low_cost_4_384,load_sixty,9,1.0000,0.7536,0.2576,PASS,756,0
low_cost_4_384,load_sixty,10,1.0000,0.7485,0.2677,FAIL,757,1
low_cost_4_384,load_sixty,11,1.0000,0.7501,0.2563,PASS,755,1
low_cost_4_384,load_sixty,12,1.0000,0.7530,0.2550,PASS,756,1
low_cost_4_384,load_sixty,13,1.0000,0.7532,0.2626,PASS,757,0
low_cost_4_384,load_sixty,14,1.0000,0.7498,0.2576,FAIL,756,1
low_cost_4_384,load_sixty,15,1.0000,0.7502,0.2589,PASS,755,1
low_cost_4_384,load_sixty,16,1.0000,0.7518,0.2653,PASS,755,2
low_cost_4_384,load_sixty,17,1.0000,0.7506,0.2624,PASS,756,1
low_cost_4_384,load_sixty,18,1.0000,0.7487,0.2626,FAIL,755,1
low_cost_4_384,load_sixty,19,1.0000,0.7511,0.2677,PASS,754,2
low_cost_4_384,load_sixty,20,1.0000,0.7538,0.2525,PASS,756,0
low_cost_4_384,load_single_sixty,1,1.0000,0.7571,0.0140,PASS,759,0
low_cost_4_384,load_single_sixty,2,1.0000,0.7558,0.0149,PASS,760,1
low_cost_4_384,load_single_sixty,3,1.0000,0.7543,0.0152,PASS,759,2
low_cost_4_384,load_single_sixty,4,1.0000,0.7424,0.0156,FAIL,759,3
low_cost_4_384,load_single_sixty,5,1.0000,0.7528,0.0153,PASS,760,1
low_cost_4_384,load_single_sixty,6,0.9752,0.7549,0.0150,FAIL,759,2
low_cost_4_384,load_single_sixty,7,0.9888,0.7491,0.0157,FAIL,759,2
low_cost_4_384,load_single_sixty,8,1.0000,0.7472,0.0149,FAIL,759,2
low_cost_4_384,load_single_sixty,9,1.0000,0.7482,0.0149,FAIL,762,2
low_cost_4_384,load_single_sixty,10,0.9925,0.7568,0.0141,FAIL,761,0
low_cost_4_384,load_single_sixty,11,0.9948,0.7483,0.0147,FAIL,758,2
low_cost_4_384,load_single_sixty,12,0.9823,0.7439,0.0149,FAIL,760,1
low_cost_4_384,load_single_sixty,13,0.9987,0.7561,0.0143,FAIL,761,1
low_cost_4_384,load_single_sixty,14,1.0000,0.7505,0.0152,PASS,758,3
low_cost_4_384,load_single_sixty,15,0.9887,0.7533,0.0141,FAIL,760,1
low_cost_4_384,load_single_sixty,16,0.9945,0.7562,0.0141,FAIL,760,0
low_cost_4_384,load_single_sixty,17,0.9899,0.7536,0.0157,FAIL,759,2
low_cost_4_384,load_single_sixty,18,1.0000,0.7545,0.0149,PASS,759,1
low_cost_4_384,load_single_sixty,19,1.0000,0.7502,0.0146,PASS,761,2
low_cost_4_384,load_single_sixty,20,0.9999,0.7518,0.0152,FAIL,760,1
low_cost_8_384_cw8,load_sixty,1,1.0000,0.7541,0.2475,PASS,757,0
low_cost_8_384_cw8,load_sixty,2,1.0000,0.7525,0.2589,PASS,758,1
low_cost_8_384_cw8,load_sixty,3,1.0000,0.7539,0.2640,PASS,755,0
low_cost_8_384_cw8,load_sixty,4,1.0000,0.7526,0.2677,PASS,755,1
low_cost_8_384_cw8,load_sixty,5,1.0000,0.7511,0.2602,PASS,756,1
low_cost_8_384_cw8,load_sixty,6,1.0000,0.7535,0.2613,PASS,756,0
low_cost_8_384_cw8,load_sixty,7,1.0000,0.7534,0.2626,PASS,756,0
low_cost_8_384_cw8,load_sixty,8,1.0000,0.7509,0.2589,PASS,756,1
low_cost_8_384_cw8,load_sixty,9,1.0000,0.7518,0.2525,PASS,755,1
low_cost_8_384_cw8,load_sixty,10,1.0000,0.7537,0.2778,PASS,756,0
low_cost_8_384_cw8,load_sixty,11,1.0000,0.7502,0.2563,PASS,755,1
low_cost_8_384_cw8,load_sixty,12,1.0000,0.7535,0.2550,PASS,756,0
low_cost_8_384_cw8,load_sixty,13,1.0000,0.7537,0.2626,PASS,756,0
low_cost_8_384_cw8,load_sixty,14,1.0000,0.7536,0.2677,PASS,756,0
low_cost_8_384_cw8,load_sixty,15,1.0000,0.7542,0.2690,PASS,756,0
low_cost_8_384_cw8,load_sixty,16,1.0000,0.7528,0.2449,PASS,756,1
low_cost_8_384_cw8,load_sixty,17,1.0000,0.7538,0.2624,PASS,756,0
low_cost_8_384_cw8,load_sixty,18,1.0000,0.7538,0.2576,PASS,756,0
low_cost_8_384_cw8,load_sixty,19,1.0000,0.7506,0.2626,PASS,756,1
low_cost_8_384_cw8,load_sixty,20,1.0000,0.7534,0.2626,PASS,756,0
low_cost_8_384_cw8,load_single_sixty,1,1.0000,0.7313,0.0162,FAIL,763,6
low_cost_8_384_cw8,load_single_sixty,2,1.0000,0.7415,0.0156,FAIL,760,6
low_cost_8_384_cw8,load_single_sixty,3,1.0000,0.6979,0.0187,FAIL,757,11
low_cost_8_384_cw8,load_single_sixty,4,1.0000,0.7087,0.0181,FAIL,758,9
low_cost_8_384_cw8,load_single_sixty,5,1.0000,0.7259,0.0159,FAIL,758,7
low_cost_8_384_cw8,load_single_sixty,6,1.0000,0.7204,0.0159,FAIL,758,8
low_cost_8_384_cw8,load_single_sixty,7,1.0000,0.6946,0.0194,FAIL,759,8
low_cost_8_384_cw8,load_single_sixty,8,1.0000,0.7212,0.0159,FAIL,762,8
low_cost_8_384_cw8,load_single_sixty,9,1.0000,0.7323,0.0153,FAIL,758,9
low_cost_8_384_cw8,load_single_sixty,10,1.0000,0.7276,0.0168,FAIL,760,9
low_cost_8_384_cw8,load_single_sixty,11,1.0000,0.6980,0.0181,FAIL,760,10
low_cost_8_384_cw8,load_single_sixty,12,1.0000,0.7080,0.0168,FAIL,758,8
low_cost_8_384_cw8,load_single_sixty,13,1.0000,0.7199,0.0172,FAIL,762,8
low_cost_8_384_cw8,load_single_sixty,14,1.0000,0.6960,0.0187,FAIL,757,11
low_cost_8_384_cw8,load_single_sixty,15,1.0000,0.7387,0.0149,FAIL,760,7
low_cost_8_384_cw8,load_single_sixty,16,1.0000,0.7117,0.0162,FAIL,759,9
low_cost_8_384_cw8,load_single_sixty,17,1.0000,0.7180,0.0171,FAIL,759,7
low_cost_8_384_cw8,load_single_sixty,18,1.0000,0.7194,0.0159,FAIL,762,8
low_cost_8_384_cw8,load_single_sixty,19,1.0000,0.7277,0.0153,FAIL,758,6
low_cost_8_384_cw8,load_single_sixty,20,1.0000,0.7040,0.0175,FAIL,759,10
guard_32,load_sixty,1,1.0000,0.7481,0.2772,FAIL,756,1
guard_32,load_sixty,2,1.0000,0.7425,0.2589,FAIL,755,1
guard_32,load_sixty,3,1.0000,0.7502,0.2640,PASS,754,1
guard_32,load_sixty,4,1.0000,0.7351,0.2778,FAIL,756,5
guard_32,load_sixty,5,1.0000,0.7459,0.2653,FAIL,757,1
guard_32,load_sixty,6,1.0000,0.7486,0.2714,FAIL,756,2
guard_32,load_sixty,7,1.0000,0.7512,0.2727,PASS,757,1
guard_32,load_sixty,8,1.0000,0.7281,0.2792,FAIL,756,4
guard_32,load_sixty,9,1.0000,0.7500,0.2677,PASS,755,1
guard_32,load_sixty,10,1.0000,0.7452,0.2626,FAIL,755,3
guard_32,load_sixty,11,1.0000,0.7402,0.2714,FAIL,755,2
guard_32,load_sixty,12,1.0000,0.7404,0.2550,FAIL,757,3
guard_32,load_sixty,13,1.0000,0.7415,0.2626,FAIL,756,4
guard_32,load_sixty,14,1.0000,0.7523,0.2677,PASS,755,1
guard_32,load_sixty,15,1.0000,0.7510,0.2589,PASS,757,1
guard_32,load_sixty,16,1.0000,0.7411,0.2500,FAIL,755,2
guard_32,load_sixty,17,1.0000,0.7538,0.2673,PASS,756,0
guard_32,load_sixty,18,1.0000,0.7532,0.2576,PASS,757,0
guard_32,load_sixty,19,1.0000,0.7439,0.2677,FAIL,755,2
guard_32,load_sixty,20,1.0000,0.7457,0.2626,FAIL,756,2
guard_32,load_single_sixty,1,1.0000,0.7481,0.0156,FAIL,760,2
guard_32,load_single_sixty,2,1.0000,0.7477,0.0162,FAIL,759,2
guard_32,load_single_sixty,3,1.0000,0.7341,0.0168,FAIL,760,5
guard_32,load_single_sixty,4,1.0000,0.7384,0.0175,FAIL,760,6
guard_32,load_single_sixty,5,1.0000,0.7499,0.0153,FAIL,758,2
guard_32,load_single_sixty,6,1.0000,0.7540,0.0156,PASS,758,1
guard_32,load_single_sixty,7,0.9992,0.7343,0.0172,FAIL,757,6
guard_32,load_single_sixty,8,1.0000,0.7473,0.0159,FAIL,759,3
guard_32,load_single_sixty,9,1.0000,0.7550,0.0156,PASS,757,0
guard_32,load_single_sixty,10,1.0000,0.7520,0.0149,PASS,760,1
guard_32,load_single_sixty,11,1.0000,0.7394,0.0171,FAIL,758,5
guard_32,load_single_sixty,12,1.0000,0.7483,0.0156,FAIL,759,1
guard_32,load_single_sixty,13,1.0000,0.7456,0.0165,FAIL,759,3
guard_32,load_single_sixty,14,1.0000,0.7414,0.0159,FAIL,757,4
guard_32,load_single_sixty,15,1.0000,0.7466,0.0152,FAIL,758,4
guard_32,load_single_sixty,16,1.0000,0.7412,0.0146,FAIL,758,7
guard_32,load_single_sixty,17,1.0000,0.7470,0.0165,FAIL,758,3
guard_32,load_single_sixty,18,1.0000,0.7537,0.0143,PASS,759,1
guard_32,load_single_sixty,19,1.0000,0.7368,0.0159,FAIL,760,4
guard_32,load_single_sixty,20,1.0000,0.7502,0.0159,PASS,758,2
guard_32_384,load_sixty,1,1.0000,0.7538,0.2525,PASS,756,0
guard_32_384,load_sixty,2,1.0000,0.7538,0.2487,PASS,755,0
guard_32_384,load_sixty,3,1.0000,0.7485,0.2487,FAIL,756,2
guard_32_384,load_sixty,4,1.0000,0.7538,0.2576,PASS,758,0
guard_32_384,load_sixty,5,1.0000,0.7536,0.2602,PASS,758,0
guard_32_384,load_sixty,6,1.0000,0.7527,0.2613,PASS,756,1
guard_32_384,load_sixty,7,1.0000,0.7511,0.2576,PASS,756,1
guard_32_384,load_sixty,8,1.0000,0.7522,0.2589,PASS,757,1
guard_32_384,load_sixty,9,1.0000,0.7531,0.2576,PASS,756,0
guard_32_384,load_sixty,10,1.0000,0.7534,0.2525,PASS,757,0
guard_32_384,load_sixty,11,1.0000,0.7488,0.2714,FAIL,756,2
guard_32_384,load_sixty,12,1.0000,0.7443,0.2600,FAIL,754,1
guard_32_384,load_sixty,13,1.0000,0.7492,0.2677,FAIL,756,2
guard_32_384,load_sixty,14,1.0000,0.7498,0.2576,FAIL,756,1
guard_32_384,load_sixty,15,1.0000,0.7527,0.2589,PASS,755,1
guard_32_384,load_sixty,16,1.0000,0.7445,0.2704,FAIL,755,3
guard_32_384,load_sixty,17,1.0000,0.7504,0.2624,PASS,756,1
guard_32_384,load_sixty,18,1.0000,0.7538,0.2475,PASS,755,0
guard_32_384,load_sixty,19,1.0000,0.7502,0.2576,PASS,755,1
guard_32_384,load_sixty,20,1.0000,0.7521,0.2525,PASS,755,1
guard_32_384,load_single_sixty,1,1.0000,0.7550,0.0152,PASS,760,1
guard_32_384,load_single_sixty,2,1.0000,0.7433,0.0162,FAIL,760,3
guard_32_384,load_single_sixty,3,1.0000,0.7392,0.0152,FAIL,759,4
guard_32_384,load_single_sixty,4,1.0000,0.7458,0.0162,FAIL,759,3
guard_32_384,load_single_sixty,5,1.0000,0.7455,0.0156,FAIL,757,4
guard_32_384,load_single_sixty,6,1.0000,0.7442,0.0165,FAIL,757,5
guard_32_384,load_single_sixty,7,0.9998,0.7334,0.0162,FAIL,757,6
guard_32_384,load_single_sixty,8,1.0000,0.7462,0.0153,FAIL,759,4
guard_32_384,load_single_sixty,9,1.0000,0.7554,0.0146,PASS,759,0
guard_32_384,load_single_sixty,10,0.9914,0.7508,0.0154,FAIL,757,2
guard_32_384,load_single_sixty,11,0.9972,0.7477,0.0156,FAIL,761,1
guard_32_384,load_single_sixty,12,1.0000,0.7543,0.0149,PASS,758,1
guard_32_384,load_single_sixty,13,1.0000,0.7487,0.0140,FAIL,760,2
guard_32_384,load_single_sixty,14,1.0000,0.7405,0.0159,FAIL,757,4
guard_32_384,load_single_sixty,15,1.0000,0.7466,0.0146,FAIL,758,3
guard_32_384,load_single_sixty,16,0.9958,0.7528,0.0150,FAIL,759,2
guard_32_384,load_single_sixty,17,1.0000,0.7372,0.0159,FAIL,758,3
guard_32_384,load_single_sixty,18,1.0000,0.7537,0.0153,PASS,759,1
guard_32_384,load_single_sixty,19,1.0000,0.7400,0.0146,FAIL,762,2
guard_32_384,load_single_sixty,20,1.0000,0.7509,0.0152,PASS,760,3
guard_32_384_cw8,load_sixty,1,1.0000,0.7539,0.2673,PASS,756,0
guard_32_384_cw8,load_sixty,2,1.0000,0.7535,0.2538,PASS,756,0
guard_32_384_cw8,load_sixty,3,1.0000,0.7537,0.2538,PASS,758,1
guard_32_384_cw8,load_sixty,4,1.0000,0.7542,0.2576,PASS,757,0
guard_32_384_cw8,load_sixty,5,1.0000,0.7536,0.2602,PASS,755,0
guard_32_384_cw8,load_sixty,6,1.0000,0.7533,0.2563,PASS,756,0
guard_32_384_cw8,load_sixty,7,1.0000,0.7536,0.2576,PASS,756,0
guard_32_384_cw8,load_sixty,8,1.0000,0.7522,0.2589,PASS,756,1
guard_32_384_cw8,load_sixty,9,1.0000,0.7538,0.2525,PASS,756,0
guard_32_384_cw8,load_sixty,10,1.0000,0.7542,0.2626,PASS,756,0
guard_32_384_cw8,load_sixty,11,1.0000,0.7515,0.2663,PASS,756,1
guard_32_384_cw8,load_sixty,12,1.0000,0.7529,0.2500,PASS,755,0
guard_32_384_cw8,load_sixty,13,1.0000,0.7430,0.2677,FAIL,756,1
guard_32_384_cw8,load_sixty,14,1.0000,0.7539,0.2525,PASS,755,0
guard_32_384_cw8,load_sixty,15,1.0000,0.7532,0.2538,PASS,755,0
guard_32_384_cw8,load_sixty,16,1.0000,0.7538,0.2500,PASS,757,1
guard_32_384_cw8,load_sixty,17,1.0000,0.7535,0.2574,PASS,756,0
guard_32_384_cw8,load_sixty,18,1.0000,0.7538,0.2525,PASS,755,0
guard_32_384_cw8,load_sixty,19,1.0000,0.7505,0.2677,PASS,755,1
guard_32_384_cw8,load_sixty,20,1.0000,0.7533,0.2475,PASS,755,0
guard_32_384_cw8,load_single_sixty,1,1.0000,0.7561,0.0149,PASS,759,0
guard_32_384_cw8,load_single_sixty,2,1.0000,0.7558,0.0156,PASS,758,0
guard_32_384_cw8,load_single_sixty,3,1.0000,0.7439,0.0152,FAIL,760,4
guard_32_384_cw8,load_single_sixty,4,1.0000,0.7496,0.0152,FAIL,759,4
guard_32_384_cw8,load_single_sixty,5,0.9990,0.7488,0.0156,FAIL,758,3
guard_32_384_cw8,load_single_sixty,6,0.9997,0.7495,0.0149,FAIL,758,2
guard_32_384_cw8,load_single_sixty,7,0.9934,0.7472,0.0157,FAIL,759,3
guard_32_384_cw8,load_single_sixty,8,0.9936,0.7551,0.0147,FAIL,759,0
guard_32_384_cw8,load_single_sixty,9,1.0000,0.7483,0.0149,FAIL,758,3
guard_32_384_cw8,load_single_sixty,10,0.9987,0.7459,0.0159,FAIL,760,3
guard_32_384_cw8,load_single_sixty,11,0.9972,0.7534,0.0153,FAIL,758,1
guard_32_384_cw8,load_single_sixty,12,1.0000,0.7540,0.0152,PASS,758,1
guard_32_384_cw8,load_single_sixty,13,1.0000,0.7437,0.0146,FAIL,759,3
guard_32_384_cw8,load_single_sixty,14,1.0000,0.7462,0.0152,FAIL,756,4
guard_32_384_cw8,load_single_sixty,15,1.0000,0.7438,0.0152,FAIL,758,4
guard_32_384_cw8,load_single_sixty,16,1.0000,0.7406,0.0153,FAIL,757,5
guard_32_384_cw8,load_single_sixty,17,1.0000,0.7398,0.0162,FAIL,759,2
guard_32_384_cw8,load_single_sixty,18,1.0000,0.7558,0.0143,PASS,758,0
guard_32_384_cw8,load_single_sixty,19,1.0000,0.7553,0.0143,PASS,760,0
guard_32_384_cw8,load_single_sixty,20,1.0000,0.7533,0.0149,PASS,758,1
guard_16_384_cw8,load_sixty,1,1.0000,0.7539,0.2673,PASS,756,0
guard_16_384_cw8,load_sixty,2,1.0000,0.7535,0.2538,PASS,756,0
guard_16_384_cw8,load_sixty,3,1.0000,0.7537,0.2538,PASS,758,1
guard_16_384_cw8,load_sixty,4,1.0000,0.7542,0.2576,PASS,757,0
guard_16_384_cw8,load_sixty,5,1.0000,0.7536,0.2602,PASS,755,0
guard_16_384_cw8,load_sixty,6,1.0000,0.7533,0.2563,PASS,756,0
guard_16_384_cw8,load_sixty,7,1.0000,0.7536,0.2576,PASS,756,0
guard_16_384_cw8,load_sixty,8,1.0000,0.7522,0.2589,PASS,756,1
guard_16_384_cw8,load_sixty,9,1.0000,0.7538,0.2525,PASS,756,0
guard_16_384_cw8,load_sixty,10,1.0000,0.7542,0.2626,PASS,756,0
guard_16_384_cw8,load_sixty,11,1.0000,0.7515,0.2663,PASS,756,1
guard_16_384_cw8,load_sixty,12,1.0000,0.7529,0.2500,PASS,755,0
guard_16_384_cw8,load_sixty,13,1.0000,0.7430,0.2677,FAIL,756,1
guard_16_384_cw8,load_sixty,14,1.0000,0.7539,0.2525,PASS,755,0
guard_16_384_cw8,load_sixty,15,1.0000,0.7532,0.2538,PASS,755,0
guard_16_384_cw8,load_sixty,16,1.0000,0.7538,0.2500,PASS,757,1
guard_16_384_cw8,load_sixty,17,1.0000,0.7535,0.2574,PASS,756,0
guard_16_384_cw8,load_sixty,18,1.0000,0.7538,0.2525,PASS,755,0
guard_16_384_cw8,load_sixty,19,1.0000,0.7505,0.2677,PASS,755,1
guard_16_384_cw8,load_sixty,20,1.0000,0.7533,0.2475,PASS,755,0
guard_16_384_cw8,load_single_sixty,1,1.0000,0.7450,0.0152,FAIL,758,4
guard_16_384_cw8,load_single_sixty,2,1.0000,0.7532,0.0152,PASS,759,2
guard_16_384_cw8,load_single_sixty,3,1.0000,0.7267,0.0159,FAIL,759,6
guard_16_384_cw8,load_single_sixty,4,1.0000,0.7382,0.0152,FAIL,759,7
guard_16_384_cw8,load_single_sixty,5,1.0000,0.7461,0.0149,FAIL,757,6
guard_16_384_cw8,load_single_sixty,6,1.0000,0.7198,0.0172,FAIL,756,8
guard_16_384_cw8,load_single_sixty,7,1.0000,0.7208,0.0171,FAIL,757,7
guard_16_384_cw8,load_single_sixty,8,1.0000,0.7456,0.0153,FAIL,761,5
guard_16_384_cw8,load_single_sixty,9,1.0000,0.7449,0.0149,FAIL,758,5
guard_16_384_cw8,load_single_sixty,10,1.0000,0.7277,0.0168,FAIL,756,8
guard_16_384_cw8,load_single_sixty,11,1.0000,0.7079,0.0178,FAIL,757,8
guard_16_384_cw8,load_single_sixty,12,1.0000,0.7334,0.0159,FAIL,759,6
guard_16_384_cw8,load_single_sixty,13,1.0000,0.7248,0.0156,FAIL,759,7
guard_16_384_cw8,load_single_sixty,14,1.0000,0.7353,0.0162,FAIL,758,4
guard_16_384_cw8,load_single_sixty,15,1.0000,0.7230,0.0162,FAIL,759,9
guard_16_384_cw8,load_single_sixty,16,1.0000,0.7412,0.0156,FAIL,757,4
guard_16_384_cw8,load_single_sixty,17,1.0000,0.7252,0.0168,FAIL,760,7
guard_16_384_cw8,load_single_sixty,18,1.0000,0.7389,0.0149,FAIL,759,6
guard_16_384_cw8,load_single_sixty,19,1.0000,0.7375,0.0156,FAIL,760,5
guard_16_384_cw8,load_single_sixty,20,1.0000,0.7368,0.0156,FAIL,758,6
