name,figure,value
era_slice,bench_cycles,13002
era_slice,bench_egress_cells_per_cycle,0.8592
era_slice,bench_ingress_words_per_cycle,1
era_slice,cell_area_um2,3887.41
era_slice,core_area_um2,21153.4
era_slice,die_area_um2,21810.7
era_slice,excepted_endpoints,104
era_slice,exceptions,5
era_slice,hold_slack_ns,0.015809
era_slice,multicycles,3
era_slice,period_ns,0.941176
era_slice,power_mw,28.8219
era_slice,setup_slack_ns,0.048662
era_slice,synth_cells,20550
era_slice,timed_endpoints,27004
era_slice,wire_length_um,191638
era_top,bench_cycles,13002
era_top,bench_egress_cells_per_cycle,0.8592
era_top,bench_ingress_words_per_cycle,1
era_top,cell_area_um2,6553.84
era_top,core_area_um2,127734
era_top,die_area_um2,128676
era_top,excepted_endpoints,580
era_top,exceptions,8
era_top,hold_slack_ns,0.014107
era_top,max_delays_ns,10.9412
era_top,multicycles,3
era_top,period_ns,0.941176
era_top,power_mw,151.049
era_top,setup_slack_ns,0.063147
era_top,synth_cells,26782
era_top,timed_endpoints,41398
era_top,wire_length_um,941614
