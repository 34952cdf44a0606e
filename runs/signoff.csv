name,figure,value
fbc_port,bench_host_word_cycles,1.6672
fbc_port,cell_area_um2,2579.29
fbc_port,core_area_um2,8398.08
fbc_port,die_area_um2,9107.25
fbc_port,excepted_endpoints,700
fbc_port,exceptions,14
fbc_port,hold_slack_ns,0.015509
fbc_port,max_delays_ns,16.5
fbc_port,period_ns,1
fbc_port,power_mw,28.1781
fbc_port,setup_slack_ns,0.188263
fbc_port,synth_cells,14681
fbc_port,timed_endpoints,14556
fbc_port,wire_length_um,86108
