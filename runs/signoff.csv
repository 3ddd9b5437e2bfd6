name,figure,value
sws,bench_lanes,2
sws,bench_row_cycles,28169
sws,bench_sustained_first_row_cycles,34768
sws,bench_sustained_input_gaps,788
sws,bench_sustained_input_waits,551
sws,bench_sustained_output_stalls,16484
sws,bench_sustained_row_cycles,34472
sws,bench_sustained_words,60
sws,cell_area_um2,780696
sws,core_area_um2,2.39131e+06
sws,die_area_um2,2.46018e+06
sws,excepted_endpoints,988
sws,exceptions,13
sws,hold_slack_ns,0.077248
sws,max_delays_ns,96.99
sws,period_ns,6.99
sws,power_mw,44.4135
sws,row_cycle_margin,531
sws,setup_slack_ns,0.380755
sws,synth_cells,89236
sws,timed_endpoints,21543
sws,wire_length_um,2.89849e+06
sws_150,bench_lanes,2
sws_150,bench_row_cycles,28169
sws_150,bench_sustained_first_row_cycles,33483
sws_150,bench_sustained_input_gaps,957
sws_150,bench_sustained_input_waits,556
sws_150,bench_sustained_output_stalls,8855
sws_150,bench_sustained_row_cycles,29134
sws_150,bench_sustained_words,60
sws_150,cell_area_um2,780696
sws_150,core_area_um2,2.39131e+06
sws_150,die_area_um2,2.46018e+06
sws_150,excepted_endpoints,988
sws_150,exceptions,13
sws_150,hold_slack_ns,0.077248
sws_150,max_delays_ns,96.66
sws_150,period_ns,6.66
sws_150,power_mw,46.6
sws_150,row_cycle_margin,531
sws_150,setup_slack_ns,0.050755
sws_150,synth_cells,89236
sws_150,timed_endpoints,21543
sws_150,wire_length_um,2.89849e+06
