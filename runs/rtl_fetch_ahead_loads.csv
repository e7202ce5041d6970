variant,case,seed,lowest_lane,egress,trimmed,bench,best_window,windows_below
release,load_long,1,1.0000,0.8172,0.1965,PASS,826,0
release,load_long,2,1.0000,0.8223,0.1976,PASS,847,0
release,load_long,3,1.0000,0.8138,0.2032,PASS,842,0
release,load_long,4,1.0000,0.8261,0.1907,PASS,841,0
release,load_long,5,1.0000,0.8233,0.1936,PASS,839,0
release,load_long,6,1.0000,0.8196,0.1968,PASS,837,0
release,load_long,7,1.0000,0.8193,0.1944,PASS,834,0
release,load_long,8,1.0000,0.8160,0.2027,PASS,835,0
release,load_long,9,1.0000,0.8192,0.1955,PASS,836,0
release,load_long,10,1.0000,0.8200,0.1936,PASS,831,0
release,load_mixed,1,1.0000,0.7971,0.2563,PASS,806,0
release,load_mixed,2,1.0000,0.7941,0.2630,PASS,813,1
release,load_mixed,3,1.0000,0.7926,0.2408,PASS,816,1
release,load_mixed,4,1.0000,0.8000,0.2802,PASS,809,0
release,load_mixed,5,1.0000,0.7961,0.2781,PASS,809,0
release,load_mixed,6,1.0000,0.7904,0.2391,PASS,811,1
release,load_mixed,7,1.0000,0.8003,0.2643,PASS,814,0
release,load_mixed,8,1.0000,0.7877,0.2700,PASS,808,2
release,load_mixed,9,1.0000,0.7958,0.2488,PASS,804,0
release,load_mixed,10,1.0000,0.7929,0.2677,PASS,808,1
release,load_short_long,1,1.0000,0.7804,0.2993,PASS,793,0
release,load_short_long,2,1.0000,0.7827,0.2909,PASS,791,0
release,load_short_long,3,1.0000,0.7772,0.2891,PASS,788,0
release,load_short_long,4,1.0000,0.7843,0.2936,PASS,792,0
release,load_short_long,5,1.0000,0.7807,0.2852,PASS,793,0
release,load_short_long,6,1.0000,0.7811,0.3287,PASS,798,0
release,load_short_long,7,1.0000,0.7823,0.2932,PASS,795,0
release,load_short_long,8,1.0000,0.7854,0.3030,PASS,790,0
release,load_short_long,9,1.0000,0.7853,0.3073,PASS,798,0
release,load_short_long,10,1.0000,0.7812,0.2983,PASS,792,0
release,load_lengths,1,1.0000,0.8096,0.1440,PASS,832,0
release,load_lengths,2,1.0000,0.8104,0.1317,PASS,826,0
release,load_lengths,3,1.0000,0.8080,0.1169,PASS,833,0
release,load_lengths,4,1.0000,0.8047,0.1277,PASS,826,0
release,load_lengths,5,1.0000,0.8117,0.1456,PASS,830,0
release,load_lengths,6,1.0000,0.8046,0.1221,PASS,836,0
release,load_lengths,7,1.0000,0.8077,0.1442,PASS,828,0
release,load_lengths,8,1.0000,0.8048,0.1175,PASS,819,0
release,load_lengths,9,1.0000,0.8106,0.1379,PASS,829,0
release,load_lengths,10,1.0000,0.8065,0.1212,PASS,818,0
release,load_two_cell,1,1.0000,0.9137,0.1748,PASS,931,0
release,load_two_cell,2,1.0000,0.9123,0.1762,PASS,924,0
release,load_two_cell,3,1.0000,0.9110,0.1790,PASS,920,0
release,load_two_cell,4,1.0000,0.9162,0.1681,PASS,935,0
release,load_two_cell,5,1.0000,0.9090,0.1816,PASS,915,0
release,load_two_cell,6,1.0000,0.9077,0.1850,PASS,921,0
release,load_two_cell,7,1.0000,0.9177,0.1653,PASS,936,0
release,load_two_cell,8,1.0000,0.9103,0.1799,PASS,927,0
release,load_two_cell,9,1.0000,0.9101,0.1793,PASS,930,0
release,load_two_cell,10,1.0000,0.9161,0.1674,PASS,928,0
release,load_two_cell_low,1,1.0000,0.9487,0.1025,PASS,951,0
release,load_two_cell_low,2,1.0000,0.9473,0.1045,PASS,950,0
release,load_two_cell_low,3,1.0000,0.9483,0.1033,PASS,954,0
release,load_two_cell_low,4,1.0000,0.9464,0.1078,PASS,951,0
release,load_two_cell_low,5,1.0000,0.9475,0.1051,PASS,952,0
release,load_two_cell_low,6,1.0000,0.9468,0.1057,PASS,950,0
release,load_two_cell_low,7,1.0000,0.9461,0.1073,PASS,951,0
release,load_two_cell_low,8,1.0000,0.9475,0.1053,PASS,951,0
release,load_two_cell_low,9,1.0000,0.9477,0.1037,PASS,951,0
release,load_two_cell_low,10,1.0000,0.9481,0.1038,PASS,953,0
release,load_two_cell_high,1,1.0000,0.9487,0.1025,PASS,951,0
release,load_two_cell_high,2,1.0000,0.9473,0.1045,PASS,950,0
release,load_two_cell_high,3,1.0000,0.9483,0.1033,PASS,954,0
release,load_two_cell_high,4,1.0000,0.9464,0.1078,PASS,951,0
release,load_two_cell_high,5,1.0000,0.9475,0.1051,PASS,952,0
release,load_two_cell_high,6,1.0000,0.9468,0.1057,PASS,950,0
release,load_two_cell_high,7,1.0000,0.9461,0.1073,PASS,951,0
release,load_two_cell_high,8,1.0000,0.9475,0.1053,PASS,951,0
release,load_two_cell_high,9,1.0000,0.9477,0.1037,PASS,951,0
release,load_two_cell_high,10,1.0000,0.9481,0.1038,PASS,953,0
release,load_pools,1,1.0000,0.9165,0.1665,PASS,923,0
release,load_pools,2,1.0000,0.9149,0.1705,PASS,932,0
release,load_pools,3,1.0000,0.9153,0.1700,PASS,925,0
release,load_pools,4,1.0000,0.9123,0.1751,PASS,922,0
release,load_pools,5,1.0000,0.9130,0.1757,PASS,929,0
release,load_pools,6,1.0000,0.9113,0.1778,PASS,924,0
release,load_pools,7,1.0000,0.9167,0.1668,PASS,930,0
release,load_pools,8,1.0000,0.9173,0.1663,PASS,926,0
release,load_pools,9,1.0000,0.9171,0.1658,PASS,930,0
release,load_pools,10,1.0000,0.9139,0.1714,PASS,925,0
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
