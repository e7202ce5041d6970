name,figure,value
era_slice,bench_cycles,7342
era_slice,bench_egress_cells_per_cycle,0.8365
era_slice,bench_ingress_words_per_cycle,1
era_slice,cell_area_um2,3808.5
era_slice,core_area_um2,21153.4
era_slice,die_area_um2,21810.7
era_slice,excepted_endpoints,104
era_slice,exceptions,5
era_slice,hold_slack_ns,0.014814
era_slice,multicycles,3
era_slice,period_ns,0.941176
era_slice,power_mw,28.5551
era_slice,setup_slack_ns,0.041212
era_slice,synth_cells,20514
era_slice,timed_endpoints,26996
era_slice,wire_length_um,192298
era_top,bench_cycles,7342
era_top,bench_egress_cells_per_cycle,0.8365
era_top,bench_ingress_words_per_cycle,1
era_top,cell_area_um2,6585.55
era_top,core_area_um2,127734
era_top,die_area_um2,128676
era_top,excepted_endpoints,580
era_top,exceptions,8
era_top,hold_slack_ns,0.013385
era_top,max_delays_ns,10.9412
era_top,multicycles,3
era_top,period_ns,0.941176
era_top,power_mw,149.128
era_top,setup_slack_ns,0.045616
era_top,synth_cells,26727
era_top,timed_endpoints,41342
era_top,wire_length_um,938667
