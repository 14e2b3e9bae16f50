name,figure,value
prach,bench_correlation_cycles,128
prach,cell_area_um2,14661.2
prach,core_area_um2,47814.9
prach,die_area_um2,49049.9
prach,excepted_endpoints,944
prach,exceptions,16
prach,hold_slack_ns,0.004987
prach,max_delays_ns,1
prach,period_ns,1
prach,power_mw,70.166
prach,setup_slack_ns,0.007643
prach,synth_cells,92544
prach,timed_endpoints,65718
prach,wire_length_um,679968
