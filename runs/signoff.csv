name,figure,value
trp,bench_pass_ack_cycles,11
trp,bench_tile_cycles,256
trp,cell_area_um2,7496.77
trp,core_area_um2,38379.6
trp,die_area_um2,40101.4
trp,excepted_endpoints,1824
trp,exceptions,30
trp,hold_slack_ns,0.001213
trp,max_delays_ns,1
trp,period_ns,1
trp,power_mw,74.91
trp,setup_slack_ns,0.011299
trp,synth_cells,40065
trp,timed_endpoints,50024
trp,wire_length_um,374352
