name,figure,value
pdc_quad,bench_coded_samples_per_kcycle,3188
pdc_quad,bench_coder_lanes,3
pdc_quad,bench_credit_to_word_cycles,3
pdc_quad,bench_cycles,35375
pdc_quad,bench_link_words_per_kcycle,1000
pdc_quad,bench_power_from_ns,11374
pdc_quad,bench_power_to_ns,63550
pdc_quad,cell_area_um2,490176
pdc_quad,coded_samples_per_lane,1062.67
pdc_quad,core_area_um2,1.3853e+06
pdc_quad,die_area_um2,1.39982e+06
pdc_quad,excepted_endpoints,2930
pdc_quad,exceptions,12
pdc_quad,hold_slack_ns,0.127744
pdc_quad,max_delays_ns,48.695
pdc_quad,period_ns,8.695
pdc_quad,power_mw,11.7393
pdc_quad,setup_slack_ns,1.4065
pdc_quad,synth_cells,15109
pdc_quad,timed_endpoints,23992
pdc_quad,wire_length_um,1.02283e+06
pdc_quad_compact,bench_coded_samples_per_kcycle,3217
pdc_quad_compact,bench_coder_lanes,3
pdc_quad_compact,bench_credit_to_word_cycles,3
pdc_quad_compact,bench_cycles,35434
pdc_quad_compact,bench_link_words_per_kcycle,1000
pdc_quad_compact,bench_power_from_ns,11374
pdc_quad_compact,bench_power_to_ns,63550
pdc_quad_compact,bench_slow_channel_link_wait_cycles,3505
pdc_quad_compact,cell_area_um2,492875
pdc_quad_compact,coded_samples_per_lane,1072.33
pdc_quad_compact,core_area_um2,1.06007e+06
pdc_quad_compact,die_area_um2,1.07272e+06
pdc_quad_compact,excepted_endpoints,2942
pdc_quad_compact,exceptions,12
pdc_quad_compact,hold_slack_ns,0.136003
pdc_quad_compact,max_delays_ns,48.695
pdc_quad_compact,period_ns,8.695
pdc_quad_compact,power_mw,5.54171
pdc_quad_compact,setup_slack_ns,1.19799
pdc_quad_compact,synth_cells,15007
pdc_quad_compact,timed_endpoints,24084
pdc_quad_compact,wire_length_um,1.01469e+06
pdc_quad_eco,bench_coded_samples_per_kcycle,3217
pdc_quad_eco,bench_coder_lanes,3
pdc_quad_eco,bench_credit_to_word_cycles,3
pdc_quad_eco,bench_cycles,35434
pdc_quad_eco,bench_link_words_per_kcycle,1000
pdc_quad_eco,bench_power_from_ns,11374
pdc_quad_eco,bench_power_to_ns,63550
pdc_quad_eco,bench_slow_channel_link_wait_cycles,3505
pdc_quad_eco,cell_area_um2,487997
pdc_quad_eco,coded_samples_per_lane,1072.33
pdc_quad_eco,core_area_um2,1.3853e+06
pdc_quad_eco,die_area_um2,1.39982e+06
pdc_quad_eco,excepted_endpoints,2942
pdc_quad_eco,exceptions,12
pdc_quad_eco,hold_slack_ns,0.136607
pdc_quad_eco,max_delays_ns,48.695
pdc_quad_eco,period_ns,8.695
pdc_quad_eco,power_mw,11.7772
pdc_quad_eco,setup_slack_ns,1.36087
pdc_quad_eco,synth_cells,14697
pdc_quad_eco,timed_endpoints,24028
pdc_quad_eco,wire_length_um,1.01833e+06
pdc_quad_g140,bench_coded_samples_per_kcycle,3211
pdc_quad_g140,bench_coder_lanes,3
pdc_quad_g140,bench_credit_to_word_cycles,3
pdc_quad_g140,bench_cycles,35921
pdc_quad_g140,bench_link_words_per_kcycle,1000
pdc_quad_g140,bench_power_from_ns,9473
pdc_quad_g140,bench_power_to_ns,52337
pdc_quad_g140,bench_slow_channel_link_wait_cycles,1799
pdc_quad_g140,cell_area_um2,491352
pdc_quad_g140,coded_samples_per_lane,1070.33
pdc_quad_g140,core_area_um2,1.3853e+06
pdc_quad_g140,die_area_um2,1.39982e+06
pdc_quad_g140,excepted_endpoints,2942
pdc_quad_g140,exceptions,12
pdc_quad_g140,hold_slack_ns,0.134158
pdc_quad_g140,max_delays_ns,47.143
pdc_quad_g140,period_ns,7.143
pdc_quad_g140,power_mw,14.401
pdc_quad_g140,setup_slack_ns,0.073191
pdc_quad_g140,synth_cells,14698
pdc_quad_g140,timed_endpoints,24028
pdc_quad_g140,wire_length_um,1.01125e+06
pdc_quad_lp,bench_coded_samples_per_kcycle,3217
pdc_quad_lp,bench_coder_lanes,3
pdc_quad_lp,bench_credit_to_word_cycles,3
pdc_quad_lp,bench_cycles,35434
pdc_quad_lp,bench_link_words_per_kcycle,1000
pdc_quad_lp,bench_power_from_ns,11374
pdc_quad_lp,bench_power_to_ns,63550
pdc_quad_lp,bench_slow_channel_link_wait_cycles,3505
pdc_quad_lp,cell_area_um2,496373
pdc_quad_lp,coded_samples_per_lane,1072.33
pdc_quad_lp,core_area_um2,1.3853e+06
pdc_quad_lp,die_area_um2,1.39982e+06
pdc_quad_lp,excepted_endpoints,2942
pdc_quad_lp,exceptions,12
pdc_quad_lp,hold_slack_ns,0.139399
pdc_quad_lp,max_delays_ns,48.695
pdc_quad_lp,period_ns,8.695
pdc_quad_lp,power_mw,5.68822
pdc_quad_lp,setup_slack_ns,1.23646
pdc_quad_lp,synth_cells,15007
pdc_quad_lp,timed_endpoints,24084
pdc_quad_lp,wire_length_um,1.02971e+06
pdc_top,bench_coded_samples_per_kcycle,3188
pdc_top,bench_coder_lanes,3
pdc_top,bench_credit_to_word_cycles,3
pdc_top,bench_cycles,35375
pdc_top,bench_link_words_per_kcycle,1000
pdc_top,bench_power_from_ns,11374
pdc_top,bench_power_to_ns,63550
pdc_top,cell_area_um2,356433
pdc_top,core_area_um2,7.61674e+06
pdc_top,die_area_um2,7.7033e+06
pdc_top,excepted_endpoints,2876
pdc_top,exceptions,16
pdc_top,hold_slack_ns,0.121713
pdc_top,max_delays_ns,48.695
pdc_top,period_ns,8.695
pdc_top,power_mw,58.1372
pdc_top,setup_slack_ns,0.445007
pdc_top,synth_cells,10041
pdc_top,timed_endpoints,17052
pdc_top,wire_length_um,1.20922e+06
pdc_top_compact,bench_coded_samples_per_kcycle,3217
pdc_top_compact,bench_coder_lanes,3
pdc_top_compact,bench_credit_to_word_cycles,3
pdc_top_compact,bench_cycles,35434
pdc_top_compact,bench_link_words_per_kcycle,1000
pdc_top_compact,bench_power_from_ns,11374
pdc_top_compact,bench_power_to_ns,63550
pdc_top_compact,bench_slow_channel_link_wait_cycles,3505
pdc_top_compact,cell_area_um2,361465
pdc_top_compact,core_area_um2,6.07821e+06
pdc_top_compact,die_area_um2,6.15463e+06
pdc_top_compact,excepted_endpoints,2884
pdc_top_compact,exceptions,16
pdc_top_compact,hold_slack_ns,0.122107
pdc_top_compact,max_delays_ns,48.695
pdc_top_compact,period_ns,8.695
pdc_top_compact,power_mw,28.2077
pdc_top_compact,setup_slack_ns,0.505112
pdc_top_compact,synth_cells,10276
pdc_top_compact,timed_endpoints,17078
pdc_top_compact,wire_length_um,1.36573e+06
pdc_top_eco,bench_coded_samples_per_kcycle,3217
pdc_top_eco,bench_coder_lanes,3
pdc_top_eco,bench_credit_to_word_cycles,3
pdc_top_eco,bench_cycles,35434
pdc_top_eco,bench_link_words_per_kcycle,1000
pdc_top_eco,bench_power_from_ns,11374
pdc_top_eco,bench_power_to_ns,63550
pdc_top_eco,bench_slow_channel_link_wait_cycles,3505
pdc_top_eco,cell_area_um2,356606
pdc_top_eco,core_area_um2,7.61674e+06
pdc_top_eco,die_area_um2,7.7033e+06
pdc_top_eco,excepted_endpoints,2876
pdc_top_eco,exceptions,16
pdc_top_eco,hold_slack_ns,0.121768
pdc_top_eco,max_delays_ns,48.695
pdc_top_eco,period_ns,8.695
pdc_top_eco,power_mw,58.4681
pdc_top_eco,setup_slack_ns,0.352855
pdc_top_eco,synth_cells,10028
pdc_top_eco,timed_endpoints,17052
pdc_top_eco,wire_length_um,1.24575e+06
pdc_top_g140,bench_coded_samples_per_kcycle,3211
pdc_top_g140,bench_coder_lanes,3
pdc_top_g140,bench_credit_to_word_cycles,3
pdc_top_g140,bench_cycles,35921
pdc_top_g140,bench_link_words_per_kcycle,1000
pdc_top_g140,bench_power_from_ns,9473
pdc_top_g140,bench_power_to_ns,52337
pdc_top_g140,bench_slow_channel_link_wait_cycles,1799
pdc_top_g140,cell_area_um2,392379
pdc_top_g140,core_area_um2,7.61674e+06
pdc_top_g140,die_area_um2,7.7033e+06
pdc_top_g140,excepted_endpoints,2876
pdc_top_g140,exceptions,16
pdc_top_g140,hold_slack_ns,0.179755
pdc_top_g140,max_delays_ns,47.143
pdc_top_g140,period_ns,7.143
pdc_top_g140,power_mw,70.6396
pdc_top_g140,setup_slack_ns,0.045788
pdc_top_g140,synth_cells,10041
pdc_top_g140,timed_endpoints,17052
pdc_top_g140,wire_length_um,1.37649e+06
pdc_top_lp,bench_coded_samples_per_kcycle,3217
pdc_top_lp,bench_coder_lanes,3
pdc_top_lp,bench_credit_to_word_cycles,3
pdc_top_lp,bench_cycles,35434
pdc_top_lp,bench_link_words_per_kcycle,1000
pdc_top_lp,bench_power_from_ns,11374
pdc_top_lp,bench_power_to_ns,63550
pdc_top_lp,bench_slow_channel_link_wait_cycles,3505
pdc_top_lp,cell_area_um2,366023
pdc_top_lp,core_area_um2,7.61674e+06
pdc_top_lp,die_area_um2,7.7033e+06
pdc_top_lp,excepted_endpoints,2884
pdc_top_lp,exceptions,16
pdc_top_lp,hold_slack_ns,0.1201
pdc_top_lp,max_delays_ns,48.695
pdc_top_lp,period_ns,8.695
pdc_top_lp,power_mw,29.0686
pdc_top_lp,setup_slack_ns,0.720151
pdc_top_lp,synth_cells,10276
pdc_top_lp,timed_endpoints,17078
pdc_top_lp,wire_length_um,1.29905e+06
