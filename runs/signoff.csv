name,figure,value
mim_top,bench_symbols_per_cycle,16
mim_top,cell_area_um2,12372.4
mim_top,core_area_um2,42610
mim_top,die_area_um2,43519.3
mim_top,excepted_endpoints,2150
mim_top,exceptions,14
mim_top,hold_slack_ns,0.007456
mim_top,max_delays_ns,0.709
mim_top,period_ns,0.709
mim_top,power_mw,190.316
mim_top,setup_slack_ns,0.0143
mim_top,synth_cells,78989
mim_top,timed_endpoints,62410
mim_top,wire_length_um,566338
mim_top-1500,bench_symbols_per_cycle,16
mim_top-1500,cell_area_um2,12954.5
mim_top-1500,core_area_um2,42610
mim_top-1500,die_area_um2,43519.3
mim_top-1500,excepted_endpoints,2286
mim_top-1500,exceptions,14
mim_top-1500,hold_slack_ns,0.004787
mim_top-1500,max_delays_ns,0.666
mim_top-1500,period_ns,0.666
mim_top-1500,power_mw,141.121
mim_top-1500,setup_slack_ns,0.008706
mim_top-1500,synth_cells,84219
mim_top-1500,timed_endpoints,60934
mim_top-1500,wire_length_um,606941
mim_top-eco1,bench_symbols_per_cycle,16
mim_top-eco1,cell_area_um2,12390.5
mim_top-eco1,core_area_um2,42610
mim_top-eco1,die_area_um2,43519.3
mim_top-eco1,excepted_endpoints,2278
mim_top-eco1,exceptions,14
mim_top-eco1,hold_slack_ns,0.007456
mim_top-eco1,max_delays_ns,0.709
mim_top-eco1,period_ns,0.709
mim_top-eco1,power_mw,190.391
mim_top-eco1,setup_slack_ns,0.0143
mim_top-eco1,synth_cells,80806
mim_top-eco1,timed_endpoints,62538
mim_top-eco1,wire_length_um,567205
mim_top-eco2,bench_symbols_per_cycle,16
mim_top-eco2,cell_area_um2,12579.7
mim_top-eco2,core_area_um2,42610
mim_top-eco2,die_area_um2,43519.3
mim_top-eco2,excepted_endpoints,2278
mim_top-eco2,exceptions,14
mim_top-eco2,hold_slack_ns,0.007456
mim_top-eco2,max_delays_ns,0.709
mim_top-eco2,period_ns,0.709
mim_top-eco2,power_mw,190.397
mim_top-eco2,setup_slack_ns,0.014303
mim_top-eco2,synth_cells,80806
mim_top-eco2,timed_endpoints,62538
mim_top-eco2,wire_length_um,568276
mim_top-eco3,bench_symbols_per_cycle,16
mim_top-eco3,cell_area_um2,12579.7
mim_top-eco3,core_area_um2,42610
mim_top-eco3,die_area_um2,43519.3
mim_top-eco3,excepted_endpoints,2286
mim_top-eco3,exceptions,14
mim_top-eco3,hold_slack_ns,0.007456
mim_top-eco3,max_delays_ns,0.709
mim_top-eco3,period_ns,0.709
mim_top-eco3,power_mw,190.399
mim_top-eco3,setup_slack_ns,0.014303
mim_top-eco3,synth_cells,80517
mim_top-eco3,timed_endpoints,62542
mim_top-eco3,wire_length_um,568433
mim_top-eco4,bench_symbols_per_cycle,16
mim_top-eco4,cell_area_um2,12594.6
mim_top-eco4,core_area_um2,42610
mim_top-eco4,die_area_um2,43519.3
mim_top-eco4,excepted_endpoints,2286
mim_top-eco4,exceptions,14
mim_top-eco4,hold_slack_ns,0.002616
mim_top-eco4,max_delays_ns,0.709
mim_top-eco4,period_ns,0.709
mim_top-eco4,power_mw,130.35
mim_top-eco4,setup_slack_ns,0.014303
mim_top-eco4,synth_cells,80446
mim_top-eco4,timed_endpoints,60910
mim_top-eco4,wire_length_um,571525
