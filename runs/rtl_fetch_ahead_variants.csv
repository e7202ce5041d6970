variant,case,seed,lowest_lane,egress,trimmed,bench,best_window,windows_below
release,load_sixty,1,1.0000,0.7698,0.2277,PASS,774,0
release,load_sixty,2,1.0000,0.7624,0.2437,PASS,774,1
release,load_sixty,3,1.0000,0.7555,0.2487,PASS,772,2
release,load_sixty,4,1.0000,0.7669,0.2576,PASS,776,1
release,load_sixty,5,1.0000,0.7663,0.2449,PASS,779,1
release,load_sixty,6,1.0000,0.7714,0.2462,PASS,777,0
release,load_sixty,7,1.0000,0.7691,0.2424,PASS,778,0
release,load_sixty,8,1.0000,0.7568,0.2538,PASS,776,2
release,load_sixty,9,1.0000,0.7705,0.2424,PASS,774,0
release,load_sixty,10,1.0000,0.7685,0.2424,PASS,778,0
release,load_sixty,11,1.0000,0.7572,0.2513,PASS,775,2
release,load_sixty,12,1.0000,0.7603,0.2450,PASS,775,2
release,load_sixty,13,1.0000,0.7635,0.2475,PASS,777,2
release,load_sixty,14,1.0000,0.7592,0.2525,PASS,772,3
release,load_sixty,15,1.0000,0.7678,0.2538,PASS,774,0
release,load_sixty,16,1.0000,0.7608,0.2347,PASS,774,1
release,load_sixty,17,1.0000,0.7682,0.2574,PASS,774,0
release,load_sixty,18,1.0000,0.7710,0.2323,PASS,777,0
release,load_sixty,19,1.0000,0.7610,0.2525,PASS,775,2
release,load_sixty,20,1.0000,0.7652,0.2475,PASS,776,1
release,load_single_sixty,1,1.0000,0.7314,0.0162,FAIL,773,8
release,load_single_sixty,2,1.0000,0.6898,0.0178,FAIL,761,11
release,load_single_sixty,3,1.0000,0.6929,0.0178,FAIL,752,10
release,load_single_sixty,4,1.0000,0.6502,0.0222,FAIL,725,12
release,load_single_sixty,5,1.0000,0.7151,0.0156,FAIL,764,11
release,load_single_sixty,6,1.0000,0.7063,0.0168,FAIL,763,11
release,load_single_sixty,7,1.0000,0.7001,0.0175,FAIL,761,11
release,load_single_sixty,8,1.0000,0.6749,0.0194,FAIL,738,12
release,load_single_sixty,9,1.0000,0.7033,0.0165,FAIL,770,9
release,load_single_sixty,10,1.0000,0.6933,0.0181,FAIL,756,11
release,load_single_sixty,11,1.0000,0.6727,0.0187,FAIL,759,10
release,load_single_sixty,12,1.0000,0.7044,0.0162,FAIL,770,7
release,load_single_sixty,13,1.0000,0.6983,0.0184,FAIL,762,11
release,load_single_sixty,14,1.0000,0.7054,0.0184,FAIL,767,9
release,load_single_sixty,15,1.0000,0.7308,0.0162,FAIL,763,8
release,load_single_sixty,16,1.0000,0.6966,0.0168,FAIL,752,11
release,load_single_sixty,17,1.0000,0.7290,0.0162,FAIL,765,9
release,load_single_sixty,18,1.0000,0.7151,0.0165,FAIL,768,9
release,load_single_sixty,19,1.0000,0.6847,0.0178,FAIL,759,9
release,load_single_sixty,20,1.0000,0.6939,0.0175,FAIL,751,11
no_fetch,load_sixty,1,1.0000,0.7533,0.2475,PASS,755,0
no_fetch,load_sixty,2,1.0000,0.7429,0.2538,FAIL,756,1
no_fetch,load_sixty,3,1.0000,0.7509,0.2589,PASS,755,1
no_fetch,load_sixty,4,1.0000,0.7469,0.2677,FAIL,756,3
no_fetch,load_sixty,5,1.0000,0.7513,0.2653,PASS,757,1
no_fetch,load_sixty,6,1.0000,0.7458,0.2864,FAIL,757,3
no_fetch,load_sixty,7,1.0000,0.7459,0.2778,FAIL,756,1
no_fetch,load_sixty,8,1.0000,0.7442,0.2589,FAIL,757,3
no_fetch,load_sixty,9,1.0000,0.7535,0.2677,PASS,756,0
no_fetch,load_sixty,10,1.0000,0.7542,0.2677,PASS,758,0
no_fetch,load_sixty,11,1.0000,0.7384,0.2864,FAIL,756,4
no_fetch,load_sixty,12,1.0000,0.7411,0.2550,FAIL,755,1
no_fetch,load_sixty,13,1.0000,0.7350,0.2677,FAIL,755,3
no_fetch,load_sixty,14,1.0000,0.7459,0.2727,FAIL,756,1
no_fetch,load_sixty,15,1.0000,0.7531,0.2538,PASS,756,1
no_fetch,load_sixty,16,1.0000,0.7483,0.2653,FAIL,757,1
no_fetch,load_sixty,17,1.0000,0.7496,0.2624,FAIL,755,1
no_fetch,load_sixty,18,1.0000,0.7514,0.2677,PASS,758,2
no_fetch,load_sixty,19,1.0000,0.7495,0.2727,FAIL,755,2
no_fetch,load_sixty,20,1.0000,0.7493,0.2626,FAIL,756,1
no_fetch,load_single_sixty,1,1.0000,0.7166,0.0175,FAIL,757,9
no_fetch,load_single_sixty,2,1.0000,0.6887,0.0181,FAIL,751,11
no_fetch,load_single_sixty,3,1.0000,0.6783,0.0187,FAIL,740,12
no_fetch,load_single_sixty,4,1.0000,0.6482,0.0219,FAIL,728,12
no_fetch,load_single_sixty,5,1.0000,0.7053,0.0168,FAIL,756,11
no_fetch,load_single_sixty,6,1.0000,0.7100,0.0165,FAIL,758,9
no_fetch,load_single_sixty,7,1.0000,0.6946,0.0184,FAIL,755,10
no_fetch,load_single_sixty,8,1.0000,0.6849,0.0187,FAIL,756,11
no_fetch,load_single_sixty,9,1.0000,0.6885,0.0175,FAIL,757,9
no_fetch,load_single_sixty,10,1.0000,0.6932,0.0178,FAIL,756,10
no_fetch,load_single_sixty,11,1.0000,0.6676,0.0194,FAIL,759,11
no_fetch,load_single_sixty,12,1.0000,0.6800,0.0178,FAIL,756,10
no_fetch,load_single_sixty,13,1.0000,0.6886,0.0187,FAIL,754,11
no_fetch,load_single_sixty,14,1.0000,0.6912,0.0187,FAIL,753,11
no_fetch,load_single_sixty,15,1.0000,0.7258,0.0162,FAIL,760,10
no_fetch,load_single_sixty,16,1.0000,0.6819,0.0175,FAIL,735,12
no_fetch,load_single_sixty,17,1.0000,0.7212,0.0168,FAIL,759,9
no_fetch,load_single_sixty,18,1.0000,0.7083,0.0165,FAIL,760,10
no_fetch,load_single_sixty,19,1.0000,0.6845,0.0178,FAIL,757,10
no_fetch,load_single_sixty,20,1.0000,0.6906,0.0175,FAIL,751,11
fetch_credits_1,load_sixty,1,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,2,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,3,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,4,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,5,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,6,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,7,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,8,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,9,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,10,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,11,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,12,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,13,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,14,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,15,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,16,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,17,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,18,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,19,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_1,load_sixty,20,1.0000,0.0000,0.0000,FAIL,0,12
fetch_credits_3,load_sixty,1,1.0000,0.7611,0.2525,PASS,764,0
fetch_credits_3,load_sixty,2,1.0000,0.7538,0.2538,PASS,764,2
fetch_credits_3,load_sixty,3,1.0000,0.7559,0.2589,PASS,768,2
fetch_credits_3,load_sixty,4,1.0000,0.7507,0.2677,PASS,764,3
fetch_credits_3,load_sixty,5,1.0000,0.7537,0.2602,PASS,766,3
fetch_credits_3,load_sixty,6,1.0000,0.7577,0.2714,PASS,763,1
fetch_credits_3,load_sixty,7,1.0000,0.7585,0.2576,PASS,766,1
fetch_credits_3,load_sixty,8,1.0000,0.7488,0.2538,FAIL,767,3
fetch_credits_3,load_sixty,9,1.0000,0.7612,0.2475,PASS,764,0
fetch_credits_3,load_sixty,10,1.0000,0.7594,0.2525,PASS,763,1
fetch_credits_3,load_sixty,11,1.0000,0.7472,0.2663,FAIL,764,3
fetch_credits_3,load_sixty,12,1.0000,0.7466,0.2650,FAIL,765,2
fetch_credits_3,load_sixty,13,1.0000,0.7386,0.2727,FAIL,764,3
fetch_credits_3,load_sixty,14,1.0000,0.7623,0.2626,PASS,765,0
fetch_credits_3,load_sixty,15,1.0000,0.7478,0.2538,FAIL,764,2
fetch_credits_3,load_sixty,16,1.0000,0.7489,0.2449,FAIL,765,3
fetch_credits_3,load_sixty,17,1.0000,0.7559,0.2723,PASS,764,2
fetch_credits_3,load_sixty,18,1.0000,0.7598,0.2424,PASS,764,1
fetch_credits_3,load_sixty,19,1.0000,0.7528,0.2525,PASS,764,1
fetch_credits_3,load_sixty,20,1.0000,0.7605,0.2576,PASS,765,0
fetch_credits_3,load_single_sixty,1,1.0000,0.7167,0.0175,FAIL,758,10
fetch_credits_3,load_single_sixty,2,1.0000,0.6947,0.0175,FAIL,762,11
fetch_credits_3,load_single_sixty,3,1.0000,0.6832,0.0184,FAIL,745,12
fetch_credits_3,load_single_sixty,4,1.0000,0.6453,0.0213,FAIL,717,12
fetch_credits_3,load_single_sixty,5,1.0000,0.7102,0.0159,FAIL,759,9
fetch_credits_3,load_single_sixty,6,1.0000,0.7015,0.0172,FAIL,761,10
fetch_credits_3,load_single_sixty,7,1.0000,0.7047,0.0171,FAIL,758,9
fetch_credits_3,load_single_sixty,8,1.0000,0.6749,0.0194,FAIL,737,12
fetch_credits_3,load_single_sixty,9,1.0000,0.6934,0.0172,FAIL,763,10
fetch_credits_3,load_single_sixty,10,1.0000,0.6981,0.0175,FAIL,755,10
fetch_credits_3,load_single_sixty,11,1.0000,0.6739,0.0191,FAIL,751,11
fetch_credits_3,load_single_sixty,12,1.0000,0.6896,0.0175,FAIL,759,10
fetch_credits_3,load_single_sixty,13,1.0000,0.6983,0.0184,FAIL,760,11
fetch_credits_3,load_single_sixty,14,1.0000,0.6958,0.0187,FAIL,750,11
fetch_credits_3,load_single_sixty,15,1.0000,0.7160,0.0168,FAIL,763,10
fetch_credits_3,load_single_sixty,16,1.0000,0.6871,0.0175,FAIL,745,12
fetch_credits_3,load_single_sixty,17,1.0000,0.7272,0.0168,FAIL,764,9
fetch_credits_3,load_single_sixty,18,1.0000,0.7135,0.0162,FAIL,766,10
fetch_credits_3,load_single_sixty,19,1.0000,0.6843,0.0181,FAIL,757,10
fetch_credits_3,load_single_sixty,20,1.0000,0.6905,0.0178,FAIL,728,12
fetch_no_limit,load_sixty,1,1.0000,0.7698,0.2277,PASS,774,0
fetch_no_limit,load_sixty,2,1.0000,0.7624,0.2437,PASS,774,1
fetch_no_limit,load_sixty,3,1.0000,0.7555,0.2487,PASS,772,2
fetch_no_limit,load_sixty,4,1.0000,0.7669,0.2576,PASS,776,1
fetch_no_limit,load_sixty,5,1.0000,0.7663,0.2449,PASS,779,1
fetch_no_limit,load_sixty,6,1.0000,0.7714,0.2462,PASS,777,0
fetch_no_limit,load_sixty,7,1.0000,0.7691,0.2424,PASS,778,0
fetch_no_limit,load_sixty,8,1.0000,0.7568,0.2538,PASS,776,2
fetch_no_limit,load_sixty,9,1.0000,0.7705,0.2424,PASS,774,0
fetch_no_limit,load_sixty,10,1.0000,0.7685,0.2424,PASS,778,0
fetch_no_limit,load_sixty,11,1.0000,0.7572,0.2513,PASS,775,2
fetch_no_limit,load_sixty,12,1.0000,0.7603,0.2450,PASS,775,2
fetch_no_limit,load_sixty,13,1.0000,0.7635,0.2475,PASS,777,2
fetch_no_limit,load_sixty,14,1.0000,0.7592,0.2525,PASS,772,3
fetch_no_limit,load_sixty,15,1.0000,0.7678,0.2538,PASS,774,0
fetch_no_limit,load_sixty,16,1.0000,0.7608,0.2347,PASS,774,1
fetch_no_limit,load_sixty,17,1.0000,0.7682,0.2574,PASS,774,0
fetch_no_limit,load_sixty,18,1.0000,0.7710,0.2323,PASS,777,0
fetch_no_limit,load_sixty,19,1.0000,0.7610,0.2525,PASS,775,2
fetch_no_limit,load_sixty,20,1.0000,0.7652,0.2475,PASS,776,1
fetch_no_limit,load_single_sixty,1,1.0000,0.7314,0.0162,FAIL,773,8
fetch_no_limit,load_single_sixty,2,1.0000,0.6898,0.0178,FAIL,761,11
fetch_no_limit,load_single_sixty,3,1.0000,0.6929,0.0178,FAIL,752,10
fetch_no_limit,load_single_sixty,4,1.0000,0.6502,0.0222,FAIL,725,12
fetch_no_limit,load_single_sixty,5,1.0000,0.7151,0.0156,FAIL,764,11
fetch_no_limit,load_single_sixty,6,1.0000,0.7063,0.0168,FAIL,763,11
fetch_no_limit,load_single_sixty,7,1.0000,0.7001,0.0175,FAIL,761,11
fetch_no_limit,load_single_sixty,8,1.0000,0.6749,0.0194,FAIL,738,12
fetch_no_limit,load_single_sixty,9,1.0000,0.7033,0.0165,FAIL,770,9
fetch_no_limit,load_single_sixty,10,1.0000,0.6933,0.0181,FAIL,756,11
fetch_no_limit,load_single_sixty,11,1.0000,0.6727,0.0187,FAIL,759,10
fetch_no_limit,load_single_sixty,12,1.0000,0.7044,0.0162,FAIL,770,7
fetch_no_limit,load_single_sixty,13,1.0000,0.6983,0.0184,FAIL,762,11
fetch_no_limit,load_single_sixty,14,1.0000,0.7054,0.0184,FAIL,767,9
fetch_no_limit,load_single_sixty,15,1.0000,0.7308,0.0162,FAIL,763,8
fetch_no_limit,load_single_sixty,16,1.0000,0.6966,0.0168,FAIL,752,11
fetch_no_limit,load_single_sixty,17,1.0000,0.7290,0.0162,FAIL,765,9
fetch_no_limit,load_single_sixty,18,1.0000,0.7151,0.0165,FAIL,768,9
fetch_no_limit,load_single_sixty,19,1.0000,0.6847,0.0178,FAIL,759,9
fetch_no_limit,load_single_sixty,20,1.0000,0.6939,0.0175,FAIL,751,11
fetch_second_late,load_sixty,1,1.0000,0.7663,0.2574,PASS,777,0
fetch_second_late,load_sixty,2,1.0000,0.7631,0.2437,PASS,773,1
fetch_second_late,load_sixty,3,1.0000,0.7604,0.2487,PASS,776,2
fetch_second_late,load_sixty,4,1.0000,0.7659,0.2475,PASS,775,1
fetch_second_late,load_sixty,5,1.0000,0.7561,0.2551,PASS,778,3
fetch_second_late,load_sixty,6,1.0000,0.7642,0.2513,PASS,774,1
fetch_second_late,load_sixty,7,1.0000,0.7695,0.2424,PASS,776,0
fetch_second_late,load_sixty,8,1.0000,0.7515,0.2589,PASS,774,3
fetch_second_late,load_sixty,9,1.0000,0.7688,0.2475,PASS,774,0
fetch_second_late,load_sixty,10,1.0000,0.7641,0.2525,PASS,774,1
fetch_second_late,load_sixty,11,1.0000,0.7548,0.2563,PASS,773,3
fetch_second_late,load_sixty,12,1.0000,0.7604,0.2500,PASS,776,2
fetch_second_late,load_sixty,13,1.0000,0.7442,0.2626,FAIL,774,3
fetch_second_late,load_sixty,14,1.0000,0.7638,0.2576,PASS,773,2
fetch_second_late,load_sixty,15,1.0000,0.7600,0.2437,PASS,773,1
fetch_second_late,load_sixty,16,1.0000,0.7583,0.2500,PASS,775,2
fetch_second_late,load_sixty,17,1.0000,0.7665,0.2525,PASS,772,0
fetch_second_late,load_sixty,18,1.0000,0.7692,0.2323,PASS,774,0
fetch_second_late,load_sixty,19,1.0000,0.7657,0.2475,PASS,777,1
fetch_second_late,load_sixty,20,1.0000,0.7664,0.2475,PASS,772,1
fetch_second_late,load_single_sixty,1,1.0000,0.7167,0.0175,FAIL,763,11
fetch_second_late,load_single_sixty,2,1.0000,0.6947,0.0175,FAIL,762,11
fetch_second_late,load_single_sixty,3,1.0000,0.6880,0.0181,FAIL,751,11
fetch_second_late,load_single_sixty,4,1.0000,0.6550,0.0213,FAIL,716,12
fetch_second_late,load_single_sixty,5,1.0000,0.7151,0.0156,FAIL,764,9
fetch_second_late,load_single_sixty,6,1.0000,0.7064,0.0168,FAIL,761,11
fetch_second_late,load_single_sixty,7,1.0000,0.7047,0.0171,FAIL,760,9
fetch_second_late,load_single_sixty,8,1.0000,0.6749,0.0194,FAIL,736,12
fetch_second_late,load_single_sixty,9,1.0000,0.6934,0.0172,FAIL,764,10
fetch_second_late,load_single_sixty,10,1.0000,0.6932,0.0178,FAIL,759,11
fetch_second_late,load_single_sixty,11,1.0000,0.6788,0.0187,FAIL,763,11
fetch_second_late,load_single_sixty,12,1.0000,0.6844,0.0178,FAIL,758,10
fetch_second_late,load_single_sixty,13,1.0000,0.7032,0.0181,FAIL,760,11
fetch_second_late,load_single_sixty,14,1.0000,0.6907,0.0191,FAIL,750,11
fetch_second_late,load_single_sixty,15,1.0000,0.7258,0.0162,FAIL,763,8
fetch_second_late,load_single_sixty,16,1.0000,0.6871,0.0175,FAIL,746,12
fetch_second_late,load_single_sixty,17,1.0000,0.7251,0.0168,FAIL,763,10
fetch_second_late,load_single_sixty,18,1.0000,0.7037,0.0168,FAIL,765,10
fetch_second_late,load_single_sixty,19,1.0000,0.6845,0.0178,FAIL,757,10
fetch_second_late,load_single_sixty,20,1.0000,0.6892,0.0178,FAIL,728,12
cells,load_sixty,1,1.0000,0.7703,0.2574,PASS,776,0
cells,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
cells,load_sixty,3,1.0000,0.7665,0.2487,PASS,777,1
cells,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
cells,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
cells,load_sixty,6,1.0000,0.7690,0.2563,PASS,775,1
cells,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
cells,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
cells,load_sixty,9,1.0000,0.7704,0.2525,PASS,774,0
cells,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
cells,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
cells,load_sixty,12,1.0000,0.7653,0.2450,PASS,778,1
cells,load_sixty,13,1.0000,0.7626,0.2424,PASS,773,1
cells,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
cells,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
cells,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
cells,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
cells,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
cells,load_sixty,19,1.0000,0.7562,0.2525,PASS,775,2
cells,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
cells,load_single_sixty,1,0.9203,0.7640,0.0144,FAIL,769,0
cells,load_single_sixty,2,0.9869,0.7612,0.0148,FAIL,767,0
cells,load_single_sixty,3,0.9297,0.7651,0.0150,FAIL,772,0
cells,load_single_sixty,4,0.9406,0.7559,0.0151,FAIL,766,1
cells,load_single_sixty,5,0.8829,0.7630,0.0139,FAIL,771,0
cells,load_single_sixty,6,0.8728,0.7632,0.0152,FAIL,770,0
cells,load_single_sixty,7,0.8508,0.7667,0.0152,FAIL,775,0
cells,load_single_sixty,8,0.9692,0.7637,0.0144,FAIL,773,0
cells,load_single_sixty,9,0.9038,0.7644,0.0161,FAIL,777,0
cells,load_single_sixty,10,0.8840,0.7653,0.0154,FAIL,774,0
cells,load_single_sixty,11,0.8758,0.7625,0.0159,FAIL,766,0
cells,load_single_sixty,12,0.9199,0.7608,0.0148,FAIL,769,1
cells,load_single_sixty,13,0.9283,0.7626,0.0143,FAIL,766,0
cells,load_single_sixty,14,0.8847,0.7652,0.0150,FAIL,772,0
cells,load_single_sixty,15,0.8993,0.7626,0.0148,FAIL,770,0
cells,load_single_sixty,16,0.8693,0.7661,0.0131,FAIL,771,0
cells,load_single_sixty,17,0.9433,0.7633,0.0154,FAIL,774,0
cells,load_single_sixty,18,0.9029,0.7635,0.0137,FAIL,770,0
cells,load_single_sixty,19,0.9712,0.7533,0.0147,FAIL,768,2
cells,load_single_sixty,20,0.9193,0.7640,0.0144,FAIL,770,0
cells_desc_48,load_sixty,1,1.0000,0.7703,0.2574,PASS,776,0
cells_desc_48,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
cells_desc_48,load_sixty,3,1.0000,0.7665,0.2487,PASS,777,1
cells_desc_48,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
cells_desc_48,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
cells_desc_48,load_sixty,6,1.0000,0.7690,0.2563,PASS,775,1
cells_desc_48,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
cells_desc_48,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
cells_desc_48,load_sixty,9,1.0000,0.7704,0.2525,PASS,774,0
cells_desc_48,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
cells_desc_48,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
cells_desc_48,load_sixty,12,1.0000,0.7653,0.2450,PASS,778,1
cells_desc_48,load_sixty,13,1.0000,0.7626,0.2424,PASS,773,1
cells_desc_48,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
cells_desc_48,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
cells_desc_48,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
cells_desc_48,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
cells_desc_48,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
cells_desc_48,load_sixty,19,1.0000,0.7562,0.2525,PASS,775,2
cells_desc_48,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
cells_desc_48,load_single_sixty,1,1.0000,0.7529,0.0149,PASS,768,3
cells_desc_48,load_single_sixty,2,1.0000,0.7537,0.0156,PASS,767,3
cells_desc_48,load_single_sixty,3,1.0000,0.7542,0.0156,PASS,769,5
cells_desc_48,load_single_sixty,4,1.0000,0.7500,0.0156,PASS,764,2
cells_desc_48,load_single_sixty,5,1.0000,0.7456,0.0159,FAIL,767,6
cells_desc_48,load_single_sixty,6,1.0000,0.7502,0.0159,PASS,766,4
cells_desc_48,load_single_sixty,7,1.0000,0.7290,0.0175,FAIL,768,7
cells_desc_48,load_single_sixty,8,1.0000,0.7480,0.0162,FAIL,769,3
cells_desc_48,load_single_sixty,9,1.0000,0.7526,0.0165,PASS,766,1
cells_desc_48,load_single_sixty,10,1.0000,0.7558,0.0149,PASS,769,3
cells_desc_48,load_single_sixty,11,1.0000,0.7538,0.0162,PASS,769,4
cells_desc_48,load_single_sixty,12,1.0000,0.7528,0.0152,PASS,765,3
cells_desc_48,load_single_sixty,13,1.0000,0.7549,0.0152,PASS,768,5
cells_desc_48,load_single_sixty,14,1.0000,0.7463,0.0162,FAIL,766,4
cells_desc_48,load_single_sixty,15,1.0000,0.7567,0.0146,PASS,763,1
cells_desc_48,load_single_sixty,16,0.9946,0.7590,0.0141,FAIL,776,2
cells_desc_48,load_single_sixty,17,1.0000,0.7496,0.0162,FAIL,773,2
cells_desc_48,load_single_sixty,18,1.0000,0.7533,0.0146,PASS,768,3
cells_desc_48,load_single_sixty,19,1.0000,0.7412,0.0159,FAIL,767,4
cells_desc_48,load_single_sixty,20,1.0000,0.7524,0.0149,PASS,768,3
guard_32,load_sixty,1,1.0000,0.7703,0.2574,PASS,776,0
guard_32,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
guard_32,load_sixty,3,1.0000,0.7665,0.2487,PASS,777,1
guard_32,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
guard_32,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
guard_32,load_sixty,6,1.0000,0.7690,0.2563,PASS,775,1
guard_32,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
guard_32,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
guard_32,load_sixty,9,1.0000,0.7704,0.2525,PASS,774,0
guard_32,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
guard_32,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
guard_32,load_sixty,12,1.0000,0.7653,0.2450,PASS,778,1
guard_32,load_sixty,13,1.0000,0.7626,0.2424,PASS,773,1
guard_32,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
guard_32,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
guard_32,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
guard_32,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
guard_32,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
guard_32,load_sixty,19,1.0000,0.7562,0.2525,PASS,775,2
guard_32,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
guard_32,load_single_sixty,1,1.0000,0.7569,0.0149,PASS,763,1
guard_32,load_single_sixty,2,1.0000,0.7596,0.0149,PASS,768,1
guard_32,load_single_sixty,3,1.0000,0.7453,0.0159,FAIL,768,3
guard_32,load_single_sixty,4,1.0000,0.7447,0.0159,FAIL,768,4
guard_32,load_single_sixty,5,1.0000,0.7562,0.0149,PASS,769,2
guard_32,load_single_sixty,6,1.0000,0.7551,0.0156,PASS,766,2
guard_32,load_single_sixty,7,0.9980,0.7491,0.0162,FAIL,768,3
guard_32,load_single_sixty,8,1.0000,0.7539,0.0153,PASS,767,2
guard_32,load_single_sixty,9,1.0000,0.7565,0.0156,PASS,765,2
guard_32,load_single_sixty,10,1.0000,0.7594,0.0152,PASS,767,1
guard_32,load_single_sixty,11,1.0000,0.7438,0.0162,FAIL,766,4
guard_32,load_single_sixty,12,1.0000,0.7535,0.0152,PASS,771,1
guard_32,load_single_sixty,13,1.0000,0.7566,0.0146,PASS,773,1
guard_32,load_single_sixty,14,1.0000,0.7538,0.0152,PASS,764,2
guard_32,load_single_sixty,15,1.0000,0.7520,0.0146,PASS,766,4
guard_32,load_single_sixty,16,1.0000,0.7408,0.0146,FAIL,767,7
guard_32,load_single_sixty,17,1.0000,0.7524,0.0156,PASS,766,2
guard_32,load_single_sixty,18,1.0000,0.7597,0.0140,PASS,769,1
guard_32,load_single_sixty,19,1.0000,0.7478,0.0149,FAIL,766,2
guard_32,load_single_sixty,20,1.0000,0.7561,0.0152,PASS,768,3
ahead_low_single,load_sixty,1,1.0000,0.7698,0.2277,PASS,778,0
ahead_low_single,load_sixty,2,1.0000,0.7637,0.2437,PASS,776,1
ahead_low_single,load_sixty,3,1.0000,0.7555,0.2487,PASS,772,2
ahead_low_single,load_sixty,4,1.0000,0.7681,0.2576,PASS,777,1
ahead_low_single,load_sixty,5,1.0000,0.7663,0.2449,PASS,779,1
ahead_low_single,load_sixty,6,1.0000,0.7642,0.2513,PASS,777,2
ahead_low_single,load_sixty,7,1.0000,0.7691,0.2424,PASS,778,0
ahead_low_single,load_sixty,8,1.0000,0.7564,0.2538,PASS,776,2
ahead_low_single,load_sixty,9,1.0000,0.7705,0.2424,PASS,774,0
ahead_low_single,load_sixty,10,1.0000,0.7685,0.2424,PASS,776,0
ahead_low_single,load_sixty,11,1.0000,0.7572,0.2513,PASS,775,2
ahead_low_single,load_sixty,12,1.0000,0.7662,0.2400,PASS,778,1
ahead_low_single,load_sixty,13,1.0000,0.7635,0.2475,PASS,777,2
ahead_low_single,load_sixty,14,1.0000,0.7592,0.2525,PASS,776,3
ahead_low_single,load_sixty,15,1.0000,0.7662,0.2386,PASS,775,1
ahead_low_single,load_sixty,16,1.0000,0.7608,0.2347,PASS,774,1
ahead_low_single,load_sixty,17,1.0000,0.7682,0.2525,PASS,774,0
ahead_low_single,load_sixty,18,1.0000,0.7710,0.2323,PASS,777,0
ahead_low_single,load_sixty,19,1.0000,0.7610,0.2525,PASS,775,2
ahead_low_single,load_sixty,20,1.0000,0.7652,0.2475,PASS,776,1
ahead_low_single,load_single_sixty,1,1.0000,0.7361,0.0159,FAIL,776,7
ahead_low_single,load_single_sixty,2,1.0000,0.6951,0.0178,FAIL,761,11
ahead_low_single,load_single_sixty,3,1.0000,0.6987,0.0178,FAIL,753,10
ahead_low_single,load_single_sixty,4,1.0000,0.6555,0.0219,FAIL,724,12
ahead_low_single,load_single_sixty,5,1.0000,0.7291,0.0146,FAIL,773,9
ahead_low_single,load_single_sixty,6,1.0000,0.7013,0.0172,FAIL,767,11
ahead_low_single,load_single_sixty,7,1.0000,0.7047,0.0171,FAIL,761,11
ahead_low_single,load_single_sixty,8,1.0000,0.7044,0.0175,FAIL,773,9
ahead_low_single,load_single_sixty,9,1.0000,0.7027,0.0168,FAIL,774,10
ahead_low_single,load_single_sixty,10,1.0000,0.7031,0.0178,FAIL,765,11
ahead_low_single,load_single_sixty,11,1.0000,0.7030,0.0175,FAIL,770,9
ahead_low_single,load_single_sixty,12,1.0000,0.7044,0.0165,FAIL,776,8
ahead_low_single,load_single_sixty,13,1.0000,0.6983,0.0184,FAIL,773,11
ahead_low_single,load_single_sixty,14,1.0000,0.7144,0.0175,FAIL,777,8
ahead_low_single,load_single_sixty,15,1.0000,0.7359,0.0159,FAIL,775,6
ahead_low_single,load_single_sixty,16,1.0000,0.6967,0.0168,FAIL,752,11
ahead_low_single,load_single_sixty,17,1.0000,0.7391,0.0156,FAIL,777,9
ahead_low_single,load_single_sixty,18,1.0000,0.7155,0.0165,FAIL,772,11
ahead_low_single,load_single_sixty,19,1.0000,0.6994,0.0172,FAIL,773,8
ahead_low_single,load_single_sixty,20,1.0000,0.7116,0.0162,FAIL,767,9
ahead_low_single_cells_desc_48,load_sixty,1,1.0000,0.7708,0.2574,PASS,777,0
ahead_low_single_cells_desc_48,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
ahead_low_single_cells_desc_48,load_sixty,3,1.0000,0.7668,0.2487,PASS,777,1
ahead_low_single_cells_desc_48,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
ahead_low_single_cells_desc_48,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
ahead_low_single_cells_desc_48,load_sixty,6,1.0000,0.7690,0.2563,PASS,778,1
ahead_low_single_cells_desc_48,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
ahead_low_single_cells_desc_48,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
ahead_low_single_cells_desc_48,load_sixty,9,1.0000,0.7707,0.2525,PASS,775,0
ahead_low_single_cells_desc_48,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
ahead_low_single_cells_desc_48,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
ahead_low_single_cells_desc_48,load_sixty,12,1.0000,0.7699,0.2400,PASS,778,0
ahead_low_single_cells_desc_48,load_sixty,13,1.0000,0.7509,0.2576,PASS,774,3
ahead_low_single_cells_desc_48,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
ahead_low_single_cells_desc_48,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
ahead_low_single_cells_desc_48,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
ahead_low_single_cells_desc_48,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
ahead_low_single_cells_desc_48,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
ahead_low_single_cells_desc_48,load_sixty,19,1.0000,0.7570,0.2525,PASS,775,2
ahead_low_single_cells_desc_48,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
ahead_low_single_cells_desc_48,load_single_sixty,1,1.0000,0.7424,0.0149,FAIL,777,5
ahead_low_single_cells_desc_48,load_single_sixty,2,1.0000,0.7651,0.0146,PASS,775,1
ahead_low_single_cells_desc_48,load_single_sixty,3,1.0000,0.7588,0.0146,PASS,776,3
ahead_low_single_cells_desc_48,load_single_sixty,4,1.0000,0.7614,0.0156,PASS,778,2
ahead_low_single_cells_desc_48,load_single_sixty,5,1.0000,0.7587,0.0153,PASS,776,3
ahead_low_single_cells_desc_48,load_single_sixty,6,1.0000,0.7618,0.0149,PASS,775,3
ahead_low_single_cells_desc_48,load_single_sixty,7,1.0000,0.7455,0.0162,FAIL,777,6
ahead_low_single_cells_desc_48,load_single_sixty,8,1.0000,0.7718,0.0146,PASS,775,0
ahead_low_single_cells_desc_48,load_single_sixty,9,1.0000,0.7659,0.0156,PASS,776,2
ahead_low_single_cells_desc_48,load_single_sixty,10,1.0000,0.7660,0.0143,PASS,779,1
ahead_low_single_cells_desc_48,load_single_sixty,11,1.0000,0.7600,0.0159,PASS,777,3
ahead_low_single_cells_desc_48,load_single_sixty,12,1.0000,0.7633,0.0146,PASS,778,1
ahead_low_single_cells_desc_48,load_single_sixty,13,1.0000,0.7630,0.0149,PASS,777,2
ahead_low_single_cells_desc_48,load_single_sixty,14,1.0000,0.7639,0.0152,PASS,779,2
ahead_low_single_cells_desc_48,load_single_sixty,15,1.0000,0.7676,0.0143,PASS,777,2
ahead_low_single_cells_desc_48,load_single_sixty,16,1.0000,0.7605,0.0143,PASS,777,3
ahead_low_single_cells_desc_48,load_single_sixty,17,1.0000,0.7562,0.0156,PASS,774,2
ahead_low_single_cells_desc_48,load_single_sixty,18,1.0000,0.7611,0.0143,PASS,777,3
ahead_low_single_cells_desc_48,load_single_sixty,19,1.0000,0.7522,0.0153,PASS,778,3
ahead_low_single_cells_desc_48,load_single_sixty,20,1.0000,0.7632,0.0146,PASS,775,2
ahead_low_single_guard_32,load_sixty,1,1.0000,0.7708,0.2574,PASS,777,0
ahead_low_single_guard_32,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
ahead_low_single_guard_32,load_sixty,3,1.0000,0.7668,0.2487,PASS,777,1
ahead_low_single_guard_32,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
ahead_low_single_guard_32,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
ahead_low_single_guard_32,load_sixty,6,1.0000,0.7690,0.2563,PASS,778,1
ahead_low_single_guard_32,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
ahead_low_single_guard_32,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
ahead_low_single_guard_32,load_sixty,9,1.0000,0.7707,0.2525,PASS,775,0
ahead_low_single_guard_32,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
ahead_low_single_guard_32,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
ahead_low_single_guard_32,load_sixty,12,1.0000,0.7699,0.2400,PASS,778,0
ahead_low_single_guard_32,load_sixty,13,1.0000,0.7509,0.2576,PASS,774,3
ahead_low_single_guard_32,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
ahead_low_single_guard_32,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
ahead_low_single_guard_32,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
ahead_low_single_guard_32,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
ahead_low_single_guard_32,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
ahead_low_single_guard_32,load_sixty,19,1.0000,0.7570,0.2525,PASS,775,2
ahead_low_single_guard_32,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
ahead_low_single_guard_32,load_single_sixty,1,1.0000,0.7693,0.0149,PASS,776,1
ahead_low_single_guard_32,load_single_sixty,2,1.0000,0.7710,0.0146,PASS,776,0
ahead_low_single_guard_32,load_single_sixty,3,1.0000,0.7610,0.0149,PASS,778,3
ahead_low_single_guard_32,load_single_sixty,4,1.0000,0.7568,0.0152,PASS,776,3
ahead_low_single_guard_32,load_single_sixty,5,1.0000,0.7719,0.0137,PASS,775,0
ahead_low_single_guard_32,load_single_sixty,6,1.0000,0.7668,0.0149,PASS,777,2
ahead_low_single_guard_32,load_single_sixty,7,0.9992,0.7501,0.0162,FAIL,776,5
ahead_low_single_guard_32,load_single_sixty,8,1.0000,0.7671,0.0153,PASS,776,1
ahead_low_single_guard_32,load_single_sixty,9,1.0000,0.7659,0.0149,PASS,776,2
ahead_low_single_guard_32,load_single_sixty,10,1.0000,0.7611,0.0146,PASS,778,3
ahead_low_single_guard_32,load_single_sixty,11,1.0000,0.7498,0.0162,FAIL,774,4
ahead_low_single_guard_32,load_single_sixty,12,1.0000,0.7682,0.0143,PASS,776,0
ahead_low_single_guard_32,load_single_sixty,13,1.0000,0.7632,0.0143,PASS,776,2
ahead_low_single_guard_32,load_single_sixty,14,1.0000,0.7648,0.0152,PASS,774,1
ahead_low_single_guard_32,load_single_sixty,15,1.0000,0.7576,0.0143,PASS,778,3
ahead_low_single_guard_32,load_single_sixty,16,1.0000,0.7605,0.0137,PASS,776,3
ahead_low_single_guard_32,load_single_sixty,17,1.0000,0.7588,0.0156,PASS,774,3
ahead_low_single_guard_32,load_single_sixty,18,1.0000,0.7684,0.0133,PASS,776,1
ahead_low_single_guard_32,load_single_sixty,19,1.0000,0.7538,0.0146,PASS,778,3
ahead_low_single_guard_32,load_single_sixty,20,1.0000,0.7613,0.0146,PASS,777,3
ahead_low_single_guard_24,load_sixty,1,1.0000,0.7708,0.2574,PASS,777,0
ahead_low_single_guard_24,load_sixty,2,1.0000,0.7592,0.2335,PASS,775,1
ahead_low_single_guard_24,load_sixty,3,1.0000,0.7668,0.2487,PASS,777,1
ahead_low_single_guard_24,load_sixty,4,1.0000,0.7572,0.2576,PASS,777,2
ahead_low_single_guard_24,load_sixty,5,1.0000,0.7626,0.2449,PASS,775,1
ahead_low_single_guard_24,load_sixty,6,1.0000,0.7690,0.2563,PASS,778,1
ahead_low_single_guard_24,load_sixty,7,1.0000,0.7608,0.2626,PASS,777,2
ahead_low_single_guard_24,load_sixty,8,1.0000,0.7468,0.2690,FAIL,776,2
ahead_low_single_guard_24,load_sixty,9,1.0000,0.7707,0.2525,PASS,775,0
ahead_low_single_guard_24,load_sixty,10,1.0000,0.7711,0.2374,PASS,777,0
ahead_low_single_guard_24,load_sixty,11,1.0000,0.7590,0.2513,PASS,779,2
ahead_low_single_guard_24,load_sixty,12,1.0000,0.7699,0.2400,PASS,778,0
ahead_low_single_guard_24,load_sixty,13,1.0000,0.7509,0.2576,PASS,774,3
ahead_low_single_guard_24,load_sixty,14,1.0000,0.7697,0.2525,PASS,774,0
ahead_low_single_guard_24,load_sixty,15,1.0000,0.7662,0.2437,PASS,775,1
ahead_low_single_guard_24,load_sixty,16,1.0000,0.7557,0.2500,PASS,776,2
ahead_low_single_guard_24,load_sixty,17,1.0000,0.7664,0.2574,PASS,771,0
ahead_low_single_guard_24,load_sixty,18,1.0000,0.7697,0.2323,PASS,774,0
ahead_low_single_guard_24,load_sixty,19,1.0000,0.7570,0.2525,PASS,775,2
ahead_low_single_guard_24,load_sixty,20,1.0000,0.7635,0.2525,PASS,774,2
ahead_low_single_guard_24,load_single_sixty,1,1.0000,0.7668,0.0140,PASS,777,2
ahead_low_single_guard_24,load_single_sixty,2,1.0000,0.7568,0.0156,PASS,774,3
ahead_low_single_guard_24,load_single_sixty,3,1.0000,0.7540,0.0149,PASS,776,4
ahead_low_single_guard_24,load_single_sixty,4,1.0000,0.7420,0.0159,FAIL,773,4
ahead_low_single_guard_24,load_single_sixty,5,1.0000,0.7672,0.0140,PASS,773,1
ahead_low_single_guard_24,load_single_sixty,6,1.0000,0.7512,0.0149,PASS,775,4
ahead_low_single_guard_24,load_single_sixty,7,0.9996,0.7450,0.0165,FAIL,776,6
ahead_low_single_guard_24,load_single_sixty,8,1.0000,0.7665,0.0143,PASS,776,1
ahead_low_single_guard_24,load_single_sixty,9,1.0000,0.7651,0.0149,PASS,776,2
ahead_low_single_guard_24,load_single_sixty,10,1.0000,0.7612,0.0143,PASS,776,2
ahead_low_single_guard_24,load_single_sixty,11,1.0000,0.7519,0.0162,PASS,777,3
ahead_low_single_guard_24,load_single_sixty,12,1.0000,0.7488,0.0152,FAIL,777,3
ahead_low_single_guard_24,load_single_sixty,13,1.0000,0.7551,0.0152,PASS,778,4
ahead_low_single_guard_24,load_single_sixty,14,1.0000,0.7521,0.0159,PASS,774,3
ahead_low_single_guard_24,load_single_sixty,15,1.0000,0.7623,0.0143,PASS,775,2
ahead_low_single_guard_24,load_single_sixty,16,1.0000,0.7568,0.0143,PASS,776,4
ahead_low_single_guard_24,load_single_sixty,17,1.0000,0.7644,0.0146,PASS,775,2
ahead_low_single_guard_24,load_single_sixty,18,1.0000,0.7662,0.0133,PASS,773,1
ahead_low_single_guard_24,load_single_sixty,19,1.0000,0.7422,0.0149,FAIL,775,4
ahead_low_single_guard_24,load_single_sixty,20,1.0000,0.7606,0.0149,PASS,774,2
ahead_low_single_guard_32_384,load_sixty,1,1.0000,0.7678,0.2475,PASS,775,1
ahead_low_single_guard_32_384,load_sixty,2,1.0000,0.7696,0.2284,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,3,1.0000,0.7686,0.2234,PASS,774,0
ahead_low_single_guard_32_384,load_sixty,4,1.0000,0.7708,0.2323,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,5,1.0000,0.7708,0.2398,PASS,778,0
ahead_low_single_guard_32_384,load_sixty,6,1.0000,0.7643,0.2563,PASS,773,1
ahead_low_single_guard_32_384,load_sixty,7,1.0000,0.7686,0.2374,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,8,1.0000,0.7584,0.2487,PASS,775,2
ahead_low_single_guard_32_384,load_sixty,9,1.0000,0.7702,0.2424,PASS,774,0
ahead_low_single_guard_32_384,load_sixty,10,1.0000,0.7702,0.2525,PASS,776,0
ahead_low_single_guard_32_384,load_sixty,11,1.0000,0.7542,0.2462,PASS,773,3
ahead_low_single_guard_32_384,load_sixty,12,1.0000,0.7618,0.2500,PASS,778,1
ahead_low_single_guard_32_384,load_sixty,13,1.0000,0.7682,0.2424,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,14,1.0000,0.7700,0.2475,PASS,774,0
ahead_low_single_guard_32_384,load_sixty,15,1.0000,0.7689,0.2487,PASS,772,0
ahead_low_single_guard_32_384,load_sixty,16,1.0000,0.7692,0.2398,PASS,776,0
ahead_low_single_guard_32_384,load_sixty,17,1.0000,0.7692,0.2426,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,18,1.0000,0.7693,0.2424,PASS,775,0
ahead_low_single_guard_32_384,load_sixty,19,1.0000,0.7593,0.2576,PASS,773,1
ahead_low_single_guard_32_384,load_sixty,20,1.0000,0.7692,0.2424,PASS,773,0
ahead_low_single_guard_32_384,load_single_sixty,1,1.0000,0.7608,0.0149,PASS,775,2
ahead_low_single_guard_32_384,load_single_sixty,2,1.0000,0.7658,0.0146,PASS,777,2
ahead_low_single_guard_32_384,load_single_sixty,3,1.0000,0.7552,0.0146,PASS,778,4
ahead_low_single_guard_32_384,load_single_sixty,4,1.0000,0.7672,0.0146,PASS,775,1
ahead_low_single_guard_32_384,load_single_sixty,5,1.0000,0.7615,0.0149,PASS,775,2
ahead_low_single_guard_32_384,load_single_sixty,6,1.0000,0.7568,0.0149,PASS,775,3
ahead_low_single_guard_32_384,load_single_sixty,7,0.9996,0.7499,0.0156,FAIL,776,5
ahead_low_single_guard_32_384,load_single_sixty,8,0.9956,0.7596,0.0147,FAIL,776,3
ahead_low_single_guard_32_384,load_single_sixty,9,1.0000,0.7655,0.0140,PASS,776,2
ahead_low_single_guard_32_384,load_single_sixty,10,0.9942,0.7618,0.0147,FAIL,778,2
ahead_low_single_guard_32_384,load_single_sixty,11,1.0000,0.7626,0.0146,PASS,776,2
ahead_low_single_guard_32_384,load_single_sixty,12,1.0000,0.7618,0.0143,PASS,776,2
ahead_low_single_guard_32_384,load_single_sixty,13,1.0000,0.7480,0.0140,FAIL,777,3
ahead_low_single_guard_32_384,load_single_sixty,14,1.0000,0.7597,0.0146,PASS,777,2
ahead_low_single_guard_32_384,load_single_sixty,15,1.0000,0.7548,0.0146,PASS,776,4
ahead_low_single_guard_32_384,load_single_sixty,16,1.0000,0.7609,0.0140,PASS,776,3
ahead_low_single_guard_32_384,load_single_sixty,17,1.0000,0.7588,0.0149,PASS,777,3
ahead_low_single_guard_32_384,load_single_sixty,18,1.0000,0.7713,0.0130,PASS,776,0
ahead_low_single_guard_32_384,load_single_sixty,19,1.0000,0.7575,0.0137,PASS,775,2
ahead_low_single_guard_32_384,load_single_sixty,20,1.0000,0.7625,0.0140,PASS,777,3
