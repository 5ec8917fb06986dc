name,figure,value
kudu_llr,bench_nb_cycles_per_frame,1.0622
kudu_llr,bench_nb_read_beats_per_cycle,2
kudu_llr,bench_replay_loop_cycles,11
kudu_llr,bench_replay_loop_port_cycles,40
kudu_llr,bench_sb_cycles_per_frame,1.0622
kudu_llr,bench_sb_write_beats_per_cycle,1.06
kudu_llr,bench_write_credit_loop_cycles,60.5
kudu_llr,cell_area_um2,8467.82
kudu_llr,core_area_um2,86062.7
kudu_llr,die_area_um2,87859.8
kudu_llr,excepted_endpoints,166
kudu_llr,exceptions,11
kudu_llr,hold_slack_ns,0.005324
kudu_llr,max_delays_ns,0.7
kudu_llr,period_ns,0.941176
kudu_llr,power_mw,94.33
kudu_llr,setup_slack_ns,0.004886
kudu_llr,synth_cells,38855
kudu_llr,timed_endpoints,52588
kudu_llr,wire_length_um,764633
kudu_quad,bench_nb_cycles_per_frame,1.0622
kudu_quad,bench_nb_read_beats_per_cycle,2
kudu_quad,bench_replay_loop_cycles,11
kudu_quad,bench_replay_loop_port_cycles,40
kudu_quad,bench_sb_cycles_per_frame,1.0622
kudu_quad,bench_sb_write_beats_per_cycle,1.06
kudu_quad,bench_write_credit_loop_cycles,60.5
kudu_quad,cell_area_um2,4062.06
kudu_quad,core_area_um2,7046.51
kudu_quad,die_area_um2,7509.87
kudu_quad,excepted_endpoints,1860
kudu_quad,exceptions,14
kudu_quad,hold_slack_ns,0.001851
kudu_quad,max_delays_ns,0.7
kudu_quad,period_ns,0.941176
kudu_quad,power_mw,9.54402
kudu_quad,setup_slack_ns,0.008561
kudu_quad,synth_cells,25271
kudu_quad,timed_endpoints,24520
kudu_quad,wire_length_um,121990
