name,figure,value
doradito_cps,bench_issue_cycles_per_block,132
doradito_cps,bench_return_to_issue_cycles,12
doradito_cps,cell_area_um2,19312.7
doradito_cps,core_area_um2,75382.1
doradito_cps,die_area_um2,80271.6
doradito_cps,excepted_endpoints,8
doradito_cps,exceptions,4
doradito_cps,hold_slack_ns,0.009497
doradito_cps,max_delays_ns,0.5
doradito_cps,period_ns,1
doradito_cps,power_mw,136.173
doradito_cps,setup_slack_ns,0.001323
doradito_cps,synth_cells,118346
doradito_cps,timed_endpoints,94210
doradito_cps,wire_length_um,1.69654e+06
