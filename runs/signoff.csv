name,figure,value
cdeq_slice,bench_block_period_cycles,2719
cdeq_slice,cell_area_um2,18690.7
cdeq_slice,core_area_um2,41920.4
cdeq_slice,die_area_um2,42833.9
cdeq_slice,excepted_endpoints,2826
cdeq_slice,exceptions,17
cdeq_slice,hold_slack_ns,0.006276
cdeq_slice,max_delays_ns,0.889
cdeq_slice,period_ns,0.8889
cdeq_slice,power_mw,124.872
cdeq_slice,setup_slack_ns,0.006607
cdeq_slice,synth_cells,130567
cdeq_slice,timed_endpoints,51584
cdeq_slice,wire_length_um,935051
