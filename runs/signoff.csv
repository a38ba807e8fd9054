name,figure,value
wsq,bench_longest_wait_cycles,21309.7
wsq,bench_reload_cycles_per_word,2.775
wsq,bench_reload_cycles_per_word_spaced,2.809
wsq,bench_status_to_next_pass_cycles,22.2
wsq,bench_strings4_cycles_per_word,3.83
wsq,bench_workload_window_end_ns,32752.7
wsq,bench_workload_window_start_ns,12931.1
wsq,cell_area_um2,10916.7
wsq,core_area_um2,48866.9
wsq,die_area_um2,148331
wsq,excepted_endpoints,974
wsq,exceptions,20
wsq,hold_slack_ns,0.003168
wsq,max_delays_ns,0.9009
wsq,period_ns,0.9009
wsq,power_mw,180.862
wsq,setup_slack_ns,0.050738
wsq,synth_cells,51665
wsq,timed_endpoints,35324
wsq,wire_length_um,942776
wsq_eco,bench_hold_admit_other_cycles_per_word,11.1
wsq_eco,bench_hold_beats_after_ack,8
wsq_eco,bench_hold_drained_cycles,255.3
wsq_eco,bench_hold_edges_holds,31
wsq_eco,bench_hold_ready_low_last_beat_drained_cycles,155.4
wsq_eco,bench_hold_ready_low_words,4
wsq_eco,bench_hold_reset_reissue_cycles,35.5
wsq_eco,bench_hold_words_after_ack,2
wsq_eco,bench_longest_wait_cycles,21309.7
wsq_eco,bench_reload_cycles_per_word,2.775
wsq_eco,bench_reload_cycles_per_word_spaced,2.81
wsq_eco,bench_status_to_next_pass_cycles,22.2
wsq_eco,bench_strings4_cycles_per_word,3.84
wsq_eco,bench_workload_window_end_ns,32842.8
wsq_eco,bench_workload_window_start_ns,13021.1
wsq_eco,cell_area_um2,10974.8
wsq_eco,core_area_um2,48866.9
wsq_eco,die_area_um2,148331
wsq_eco,excepted_endpoints,974
wsq_eco,exceptions,20
wsq_eco,hold_slack_ns,0.003392
wsq_eco,max_delays_ns,0.9009
wsq_eco,period_ns,0.9009
wsq_eco,power_mw,180.874
wsq_eco,setup_slack_ns,0.030154
wsq_eco,synth_cells,52038
wsq_eco,timed_endpoints,35340
wsq_eco,wire_length_um,957355
wsq_fix,bench_hold_admit_other_cycles_per_word,11.1
wsq_fix,bench_hold_beats_after_ack,2
wsq_fix,bench_hold_drained_cycles,310.8
wsq_fix,bench_hold_edges_holds,29
wsq_fix,bench_hold_ready_low_last_beat_drained_cycles,188.7
wsq_fix,bench_hold_ready_low_words,4
wsq_fix,bench_hold_reset_reissue_cycles,35.5
wsq_fix,bench_hold_words_after_ack,0
wsq_fix,bench_longest_wait_cycles,21309.7
wsq_fix,bench_reload_cycles_per_word,2.775
wsq_fix,bench_reload_cycles_per_word_spaced,2.819
wsq_fix,bench_status_to_next_pass_cycles,22.2
wsq_fix,bench_strings4_cycles_per_word,3.84
wsq_fix,bench_workload_window_end_ns,33242.8
wsq_fix,bench_workload_window_start_ns,13421.1
wsq_fix,cell_area_um2,10943.9
wsq_fix,core_area_um2,48866.9
wsq_fix,die_area_um2,148331
wsq_fix,excepted_endpoints,974
wsq_fix,exceptions,22
wsq_fix,hold_slack_ns,0.002061
wsq_fix,max_delays_ns,0.9009
wsq_fix,period_ns,0.9009
wsq_fix,power_mw,110.88
wsq_fix,setup_slack_ns,0.057904
wsq_fix,synth_cells,53462
wsq_fix,timed_endpoints,35540
wsq_fix,wire_length_um,936494
wsq_lp,bench_hold_admit_other_cycles_per_word,11.1
wsq_lp,bench_hold_beats_after_ack,8
wsq_lp,bench_hold_drained_cycles,255.3
wsq_lp,bench_hold_edges_holds,31
wsq_lp,bench_hold_ready_low_last_beat_drained_cycles,155.4
wsq_lp,bench_hold_ready_low_words,4
wsq_lp,bench_hold_reset_reissue_cycles,35.5
wsq_lp,bench_hold_words_after_ack,2
wsq_lp,bench_longest_wait_cycles,21309.7
wsq_lp,bench_reload_cycles_per_word,2.775
wsq_lp,bench_reload_cycles_per_word_spaced,2.81
wsq_lp,bench_status_to_next_pass_cycles,22.2
wsq_lp,bench_strings4_cycles_per_word,3.84
wsq_lp,bench_workload_window_end_ns,32842.8
wsq_lp,bench_workload_window_start_ns,13021.1
wsq_lp,cell_area_um2,10956.6
wsq_lp,core_area_um2,48866.9
wsq_lp,die_area_um2,148331
wsq_lp,excepted_endpoints,974
wsq_lp,exceptions,20
wsq_lp,hold_slack_ns,0.00376
wsq_lp,max_delays_ns,0.9009
wsq_lp,period_ns,0.9009
wsq_lp,power_mw,111.554
wsq_lp,setup_slack_ns,0.02749
wsq_lp,synth_cells,51901
wsq_lp,timed_endpoints,35392
wsq_lp,wire_length_um,942423
wsq_spare,bench_hold_admit_other_cycles_per_word,11.1
wsq_spare,bench_hold_beats_after_ack,8
wsq_spare,bench_hold_drained_cycles,255.3
wsq_spare,bench_hold_edges_holds,31
wsq_spare,bench_hold_ready_low_last_beat_drained_cycles,155.4
wsq_spare,bench_hold_ready_low_words,4
wsq_spare,bench_hold_reset_reissue_cycles,35.5
wsq_spare,bench_hold_words_after_ack,2
wsq_spare,bench_longest_wait_cycles,21309.7
wsq_spare,bench_reload_cycles_per_word,2.775
wsq_spare,bench_reload_cycles_per_word_spaced,2.81
wsq_spare,bench_status_to_next_pass_cycles,22.2
wsq_spare,bench_strings4_cycles_per_word,3.84
wsq_spare,bench_workload_window_end_ns,32842.8
wsq_spare,bench_workload_window_start_ns,13021.1
wsq_spare,cell_area_um2,11187.7
wsq_spare,core_area_um2,48866.9
wsq_spare,die_area_um2,148331
wsq_spare,excepted_endpoints,974
wsq_spare,exceptions,20
wsq_spare,hold_slack_ns,0.002164
wsq_spare,max_delays_ns,0.9009
wsq_spare,period_ns,0.9009
wsq_spare,power_mw,112.421
wsq_spare,setup_slack_ns,0.018529
wsq_spare,synth_cells,53499
wsq_spare,timed_endpoints,35616
wsq_spare,wire_length_um,951658
