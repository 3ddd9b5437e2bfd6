name,figure,value
sws,bench_lanes,2
sws,bench_row_cycles,28169
sws,bench_sustained_first_row_cycles,34768
sws,bench_sustained_input_gaps,788
sws,bench_sustained_input_waits,551
sws,bench_sustained_output_stalls,16484
sws,bench_sustained_row_cycles,34472
sws,bench_sustained_words,60
sws,cell_area_um2,780226
sws,core_area_um2,2.39131e+06
sws,die_area_um2,2.46018e+06
sws,excepted_endpoints,978
sws,exceptions,13
sws,hold_slack_ns,0.074014
sws,max_delays_ns,96.99
sws,period_ns,6.99
sws,power_mw,43.9697
sws,row_cycle_margin,531
sws,setup_slack_ns,0.192673
sws,synth_cells,89978
sws,timed_endpoints,21258
sws,wire_length_um,2.7986e+06
