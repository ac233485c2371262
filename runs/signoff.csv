name,figure,value
trp,bench_pass_ack_cycles,11
trp,bench_tile_cycles,256
trp,cell_area_um2,7629.19
trp,core_area_um2,36878.2
trp,die_area_um2,38566.5
trp,excepted_endpoints,1824
trp,exceptions,30
trp,hold_slack_ns,0.005924
trp,max_delays_ns,1
trp,period_ns,1
trp,power_mw,75.4934
trp,setup_slack_ns,0.048364
trp,synth_cells,40287
trp,timed_endpoints,50378
trp,wire_length_um,379839
trp_1100,bench_pass_ack_cycles,11
trp_1100,bench_tile_cycles,256
trp_1100,cell_area_um2,7664.75
trp_1100,core_area_um2,37219.9
trp_1100,die_area_um2,38915.8
trp_1100,excepted_endpoints,1824
trp_1100,exceptions,30
trp_1100,hold_slack_ns,0.00568
trp_1100,max_delays_ns,0.909
trp_1100,period_ns,0.909
trp_1100,power_mw,82.526
trp_1100,setup_slack_ns,0.009285
trp_1100,synth_cells,40287
trp_1100,timed_endpoints,50426
trp_1100,wire_length_um,388784
trp_eco,bench_pass_ack_cycles,11
trp_eco,bench_tile_cycles,256
trp_eco,cell_area_um2,7667.07
trp_eco,core_area_um2,36878.2
trp_eco,die_area_um2,38566.5
trp_eco,excepted_endpoints,1824
trp_eco,exceptions,30
trp_eco,hold_slack_ns,0.005788
trp_eco,max_delays_ns,1
trp_eco,period_ns,1
trp_eco,power_mw,75.5852
trp_eco,setup_slack_ns,0.028561
trp_eco,synth_cells,40230
trp_eco,timed_endpoints,50490
trp_eco,wire_length_um,386400
