name,figure,value
era_slice,bench_cycles,28521
era_slice,bench_egress_cells_per_cycle,0.8161
era_slice,bench_ingress_words_per_cycle,1
era_slice,cell_area_um2,3937.72
era_slice,core_area_um2,21153.4
era_slice,die_area_um2,21810.7
era_slice,excepted_endpoints,104
era_slice,exceptions,5
era_slice,hold_slack_ns,0.014338
era_slice,multicycles,3
era_slice,period_ns,0.941176
era_slice,power_mw,28.9953
era_slice,setup_slack_ns,0.054548
era_slice,synth_cells,20766
era_slice,timed_endpoints,27260
era_slice,wire_length_um,178096
era_top,bench_cycles,28521
era_top,bench_egress_cells_per_cycle,0.8161
era_top,bench_ingress_words_per_cycle,1
era_top,cell_area_um2,6642.36
era_top,core_area_um2,127734
era_top,die_area_um2,128676
era_top,excepted_endpoints,580
era_top,exceptions,8
era_top,hold_slack_ns,0.013244
era_top,max_delays_ns,10.9412
era_top,multicycles,3
era_top,period_ns,0.941176
era_top,power_mw,151.364
era_top,setup_slack_ns,0.040837
era_top,synth_cells,27334
era_top,timed_endpoints,41944
era_top,wire_length_um,941790
