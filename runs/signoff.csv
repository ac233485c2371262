name,figure,value
trp,bench_pass_ack_cycles,11
trp,bench_tile_cycles,256
trp,cell_area_um2,7837.96
trp,core_area_um2,38379.6
trp,die_area_um2,40101.4
trp,excepted_endpoints,1824
trp,exceptions,30
trp,hold_slack_ns,-0.001011
trp,max_delays_ns,1
trp,period_ns,1
trp,power_mw,76.814
trp,setup_slack_ns,0.016638
trp,synth_cells,40065
trp,timed_endpoints,49628
trp,wire_length_um,379522
