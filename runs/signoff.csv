name,figure,value
prach,bench_correlation_cycles,128
prach,cell_area_um2,14785.4
prach,core_area_um2,47814.9
prach,die_area_um2,49049.9
prach,excepted_endpoints,1380
prach,exceptions,16
prach,hold_slack_ns,0.009088
prach,max_delays_ns,1
prach,period_ns,1
prach,power_mw,70.3514
prach,setup_slack_ns,0.013124
prach,synth_cells,93414
prach,timed_endpoints,66590
prach,wire_length_um,655360
