name,figure,value
pdc_quad,bench_coded_samples_per_kcycle,3188
pdc_quad,bench_coder_lanes,3
pdc_quad,bench_credit_to_word_cycles,3
pdc_quad,bench_cycles,35375
pdc_quad,bench_link_words_per_kcycle,1000
pdc_quad,bench_power_from_ns,11374
pdc_quad,bench_power_to_ns,63550
pdc_quad,cell_area_um2,491490
pdc_quad,coded_samples_per_lane,1062.67
pdc_quad,core_area_um2,1.3853e+06
pdc_quad,die_area_um2,1.39982e+06
pdc_quad,excepted_endpoints,2936
pdc_quad,exceptions,12
pdc_quad,hold_slack_ns,0.134683
pdc_quad,max_delays_ns,48.695
pdc_quad,period_ns,8.695
pdc_quad,power_mw,12.3456
pdc_quad,setup_slack_ns,1.31678
pdc_quad,synth_cells,14629
pdc_quad,timed_endpoints,24300
pdc_quad,wire_length_um,1.02097e+06
pdc_quad_compact,bench_coded_samples_per_kcycle,3217
pdc_quad_compact,bench_coder_lanes,3
pdc_quad_compact,bench_credit_to_word_cycles,3
pdc_quad_compact,bench_cycles,35434
pdc_quad_compact,bench_link_words_per_kcycle,1000
pdc_quad_compact,bench_power_from_ns,11374
pdc_quad_compact,bench_power_to_ns,63550
pdc_quad_compact,bench_slow_channel_link_wait_cycles,3510
pdc_quad_compact,cell_area_um2,497300
pdc_quad_compact,coded_samples_per_lane,1072.33
pdc_quad_compact,core_area_um2,1.06007e+06
pdc_quad_compact,die_area_um2,1.07272e+06
pdc_quad_compact,excepted_endpoints,2948
pdc_quad_compact,exceptions,12
pdc_quad_compact,hold_slack_ns,0.137516
pdc_quad_compact,max_delays_ns,48.695
pdc_quad_compact,period_ns,8.695
pdc_quad_compact,power_mw,5.79399
pdc_quad_compact,setup_slack_ns,1.24015
pdc_quad_compact,synth_cells,14976
pdc_quad_compact,timed_endpoints,24392
pdc_quad_compact,wire_length_um,1.05051e+06
pdc_quad_eco,bench_coded_samples_per_kcycle,3217
pdc_quad_eco,bench_coder_lanes,3
pdc_quad_eco,bench_credit_to_word_cycles,3
pdc_quad_eco,bench_cycles,35434
pdc_quad_eco,bench_link_words_per_kcycle,1000
pdc_quad_eco,bench_power_from_ns,11374
pdc_quad_eco,bench_power_to_ns,63550
pdc_quad_eco,bench_slow_channel_link_wait_cycles,3510
pdc_quad_eco,cell_area_um2,491490
pdc_quad_eco,coded_samples_per_lane,1072.33
pdc_quad_eco,core_area_um2,1.3853e+06
pdc_quad_eco,die_area_um2,1.39982e+06
pdc_quad_eco,excepted_endpoints,2948
pdc_quad_eco,exceptions,12
pdc_quad_eco,hold_slack_ns,0.134679
pdc_quad_eco,max_delays_ns,48.695
pdc_quad_eco,period_ns,8.695
pdc_quad_eco,power_mw,12.3508
pdc_quad_eco,setup_slack_ns,1.31678
pdc_quad_eco,synth_cells,14706
pdc_quad_eco,timed_endpoints,24336
pdc_quad_eco,wire_length_um,1.0308e+06
pdc_quad_g140,bench_coded_samples_per_kcycle,3211
pdc_quad_g140,bench_coder_lanes,3
pdc_quad_g140,bench_credit_to_word_cycles,3
pdc_quad_g140,bench_cycles,36049
pdc_quad_g140,bench_link_words_per_kcycle,1000
pdc_quad_g140,bench_power_from_ns,9473
pdc_quad_g140,bench_power_to_ns,52337
pdc_quad_g140,bench_slow_channel_link_wait_cycles,1806
pdc_quad_g140,cell_area_um2,493858
pdc_quad_g140,coded_samples_per_lane,1070.33
pdc_quad_g140,core_area_um2,1.3853e+06
pdc_quad_g140,die_area_um2,1.39982e+06
pdc_quad_g140,excepted_endpoints,2948
pdc_quad_g140,exceptions,12
pdc_quad_g140,hold_slack_ns,0.138591
pdc_quad_g140,max_delays_ns,47.143
pdc_quad_g140,period_ns,7.143
pdc_quad_g140,power_mw,14.3931
pdc_quad_g140,setup_slack_ns,0.013132
pdc_quad_g140,synth_cells,14681
pdc_quad_g140,timed_endpoints,24336
pdc_quad_g140,wire_length_um,1.02726e+06
pdc_quad_lp,bench_coded_samples_per_kcycle,3217
pdc_quad_lp,bench_coder_lanes,3
pdc_quad_lp,bench_credit_to_word_cycles,3
pdc_quad_lp,bench_cycles,35434
pdc_quad_lp,bench_link_words_per_kcycle,1000
pdc_quad_lp,bench_power_from_ns,11374
pdc_quad_lp,bench_power_to_ns,63550
pdc_quad_lp,bench_slow_channel_link_wait_cycles,3510
pdc_quad_lp,cell_area_um2,504793
pdc_quad_lp,coded_samples_per_lane,1072.33
pdc_quad_lp,core_area_um2,1.3853e+06
pdc_quad_lp,die_area_um2,1.39982e+06
pdc_quad_lp,excepted_endpoints,2948
pdc_quad_lp,exceptions,12
pdc_quad_lp,hold_slack_ns,0.132398
pdc_quad_lp,max_delays_ns,48.695
pdc_quad_lp,period_ns,8.695
pdc_quad_lp,power_mw,6.02092
pdc_quad_lp,setup_slack_ns,1.08045
pdc_quad_lp,synth_cells,14976
pdc_quad_lp,timed_endpoints,24392
pdc_quad_lp,wire_length_um,1.06348e+06
pdc_top,bench_coded_samples_per_kcycle,3188
pdc_top,bench_coder_lanes,3
pdc_top,bench_credit_to_word_cycles,3
pdc_top,bench_cycles,35375
pdc_top,bench_link_words_per_kcycle,1000
pdc_top,bench_power_from_ns,11374
pdc_top,bench_power_to_ns,63550
pdc_top,cell_area_um2,348907
pdc_top,core_area_um2,7.61674e+06
pdc_top,die_area_um2,7.7033e+06
pdc_top,excepted_endpoints,2876
pdc_top,exceptions,16
pdc_top,hold_slack_ns,0.104
pdc_top,max_delays_ns,48.695
pdc_top,period_ns,8.695
pdc_top,power_mw,60.3673
pdc_top,setup_slack_ns,0.789803
pdc_top,synth_cells,10041
pdc_top,timed_endpoints,17052
pdc_top,wire_length_um,1.19384e+06
pdc_top_compact,bench_coded_samples_per_kcycle,3217
pdc_top_compact,bench_coder_lanes,3
pdc_top_compact,bench_credit_to_word_cycles,3
pdc_top_compact,bench_cycles,35434
pdc_top_compact,bench_link_words_per_kcycle,1000
pdc_top_compact,bench_power_from_ns,11374
pdc_top_compact,bench_power_to_ns,63550
pdc_top_compact,bench_slow_channel_link_wait_cycles,3510
pdc_top_compact,cell_area_um2,361949
pdc_top_compact,core_area_um2,6.07821e+06
pdc_top_compact,die_area_um2,6.15463e+06
pdc_top_compact,excepted_endpoints,2884
pdc_top_compact,exceptions,16
pdc_top_compact,hold_slack_ns,0.119263
pdc_top_compact,max_delays_ns,48.695
pdc_top_compact,period_ns,8.695
pdc_top_compact,power_mw,29.1568
pdc_top_compact,setup_slack_ns,0.214368
pdc_top_compact,synth_cells,10276
pdc_top_compact,timed_endpoints,17078
pdc_top_compact,wire_length_um,1.36746e+06
pdc_top_eco,bench_coded_samples_per_kcycle,3217
pdc_top_eco,bench_coder_lanes,3
pdc_top_eco,bench_credit_to_word_cycles,3
pdc_top_eco,bench_cycles,35434
pdc_top_eco,bench_link_words_per_kcycle,1000
pdc_top_eco,bench_power_from_ns,11374
pdc_top_eco,bench_power_to_ns,63550
pdc_top_eco,bench_slow_channel_link_wait_cycles,3510
pdc_top_eco,cell_area_um2,348907
pdc_top_eco,core_area_um2,7.61674e+06
pdc_top_eco,die_area_um2,7.7033e+06
pdc_top_eco,excepted_endpoints,2876
pdc_top_eco,exceptions,16
pdc_top_eco,hold_slack_ns,0.103999
pdc_top_eco,max_delays_ns,48.695
pdc_top_eco,period_ns,8.695
pdc_top_eco,power_mw,60.4111
pdc_top_eco,setup_slack_ns,0.789802
pdc_top_eco,synth_cells,10028
pdc_top_eco,timed_endpoints,17052
pdc_top_eco,wire_length_um,1.19399e+06
pdc_top_g140,bench_coded_samples_per_kcycle,3211
pdc_top_g140,bench_coder_lanes,3
pdc_top_g140,bench_credit_to_word_cycles,3
pdc_top_g140,bench_cycles,36049
pdc_top_g140,bench_link_words_per_kcycle,1000
pdc_top_g140,bench_power_from_ns,9473
pdc_top_g140,bench_power_to_ns,52337
pdc_top_g140,bench_slow_channel_link_wait_cycles,1806
pdc_top_g140,cell_area_um2,398067
pdc_top_g140,core_area_um2,7.61674e+06
pdc_top_g140,die_area_um2,7.7033e+06
pdc_top_g140,excepted_endpoints,2884
pdc_top_g140,exceptions,16
pdc_top_g140,hold_slack_ns,0.031834
pdc_top_g140,max_delays_ns,47.143
pdc_top_g140,period_ns,7.143
pdc_top_g140,power_mw,70.5176
pdc_top_g140,setup_slack_ns,0.0362
pdc_top_g140,synth_cells,10041
pdc_top_g140,timed_endpoints,17056
pdc_top_g140,wire_length_um,1.38561e+06
pdc_top_lp,bench_coded_samples_per_kcycle,3217
pdc_top_lp,bench_coder_lanes,3
pdc_top_lp,bench_credit_to_word_cycles,3
pdc_top_lp,bench_cycles,35434
pdc_top_lp,bench_link_words_per_kcycle,1000
pdc_top_lp,bench_power_from_ns,11374
pdc_top_lp,bench_power_to_ns,63550
pdc_top_lp,bench_slow_channel_link_wait_cycles,3510
pdc_top_lp,cell_area_um2,364781
pdc_top_lp,core_area_um2,7.61674e+06
pdc_top_lp,die_area_um2,7.7033e+06
pdc_top_lp,excepted_endpoints,2888
pdc_top_lp,exceptions,16
pdc_top_lp,hold_slack_ns,0.122198
pdc_top_lp,max_delays_ns,48.695
pdc_top_lp,period_ns,8.695
pdc_top_lp,power_mw,30.1864
pdc_top_lp,setup_slack_ns,0.604937
pdc_top_lp,synth_cells,10276
pdc_top_lp,timed_endpoints,17080
pdc_top_lp,wire_length_um,1.32655e+06
