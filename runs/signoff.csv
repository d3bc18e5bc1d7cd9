name,figure,value
pdc_quad,bench_coded_samples_per_kcycle,2876
pdc_quad,bench_coder_lanes,3
pdc_quad,bench_credit_to_word_cycles,3
pdc_quad,bench_cycles,35425
pdc_quad,bench_link_words_per_kcycle,1000
pdc_quad,bench_power_from_ns,11374
pdc_quad,bench_power_to_ns,63550
pdc_quad,cell_area_um2,482155
pdc_quad,coded_samples_per_lane,958.667
pdc_quad,core_area_um2,1.2578e+06
pdc_quad,die_area_um2,1.26887e+06
pdc_quad,excepted_endpoints,2914
pdc_quad,exceptions,12
pdc_quad,hold_slack_ns,0.116141
pdc_quad,max_delays_ns,73.695
pdc_quad,period_ns,8.695
pdc_quad,power_mw,11.743
pdc_quad,setup_slack_ns,1.36829
pdc_quad,synth_cells,14621
pdc_quad,timed_endpoints,24244
pdc_quad,wire_length_um,1.02091e+06
pdc_top,bench_coded_samples_per_kcycle,2876
pdc_top,bench_coder_lanes,3
pdc_top,bench_credit_to_word_cycles,3
pdc_top,bench_cycles,35425
pdc_top,bench_link_words_per_kcycle,1000
pdc_top,bench_power_from_ns,11374
pdc_top,bench_power_to_ns,63550
pdc_top,cell_area_um2,337707
pdc_top,core_area_um2,6.99849e+06
pdc_top,die_area_um2,7.08114e+06
pdc_top,excepted_endpoints,2868
pdc_top,exceptions,16
pdc_top,hold_slack_ns,0.123501
pdc_top,max_delays_ns,48.695
pdc_top,period_ns,8.695
pdc_top,power_mw,57.6171
pdc_top,setup_slack_ns,0.917621
pdc_top,synth_cells,10041
pdc_top,timed_endpoints,16728
pdc_top,wire_length_um,1.23992e+06
