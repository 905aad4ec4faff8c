name,figure,value
prach,bench_cycles,141672
prach,bench_occasion_cycles,17442
prach,cell_area_um2,8060.04
prach,core_area_um2,35573.1
prach,die_area_um2,37629.7
prach,excepted_endpoints,0
prach,exceptions,1
prach,hold_slack_ns,0.007237
prach,period_ns,0.8138
prach,power_mw,65.5493
prach,setup_slack_ns,0.016609
prach,synth_cells,53315
prach,timed_endpoints,40750
prach,wire_length_um,354886
