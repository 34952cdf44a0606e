name,figure,value
fbc_core,bench_host_word_cycles,1.6672
fbc_core,bench_host_word_ns,1.6672
fbc_core,cell_area_um2,1747.73
fbc_core,core_area_um2,87482.4
fbc_core,die_area_um2,87482.4
fbc_core,excepted_endpoints,4978
fbc_core,exceptions,14
fbc_core,hold_slack_ns,0.018225
fbc_core,max_delays_ns,18.5
fbc_core,period_ns,1
fbc_core,power_mw,229.247
fbc_core,setup_slack_ns,0.025079
fbc_core,synth_cells,6722
fbc_core,timed_endpoints,16951
fbc_core,wire_length_um,148444
fbc_core-eco,bench_host_word_cycles,1.6672
fbc_core-eco,bench_host_word_ns,1.6672
fbc_core-eco,cell_area_um2,1747.73
fbc_core-eco,core_area_um2,87482.4
fbc_core-eco,die_area_um2,87482.4
fbc_core-eco,excepted_endpoints,4978
fbc_core-eco,exceptions,14
fbc_core-eco,hold_slack_ns,0.018225
fbc_core-eco,max_delays_ns,18.5
fbc_core-eco,period_ns,1
fbc_core-eco,power_mw,229.244
fbc_core-eco,setup_slack_ns,0.025079
fbc_core-eco,synth_cells,6722
fbc_core-eco,timed_endpoints,16951
fbc_core-eco,wire_length_um,148444
fbc_core-metal,bench_host_word_cycles,1.6672
fbc_core-metal,bench_host_word_ns,1.6672
fbc_core-metal,cell_area_um2,1747.73
fbc_core-metal,core_area_um2,87482.4
fbc_core-metal,die_area_um2,87482.4
fbc_core-metal,excepted_endpoints,4978
fbc_core-metal,exceptions,14
fbc_core-metal,hold_slack_ns,0.018225
fbc_core-metal,max_delays_ns,18.5
fbc_core-metal,period_ns,1
fbc_core-metal,power_mw,229.244
fbc_core-metal,setup_slack_ns,0.025079
fbc_core-metal,synth_cells,6722
fbc_core-metal,timed_endpoints,16951
fbc_core-metal,wire_length_um,148444
fbc_core-p4,bench_host_word_cycles,1.6672
fbc_core-p4,bench_host_word_ns,1.6672
fbc_core-p4,cell_area_um2,1094.59
fbc_core-p4,core_area_um2,46363.4
fbc_core-p4,die_area_um2,46363.4
fbc_core-p4,excepted_endpoints,3410
fbc_core-p4,exceptions,14
fbc_core-p4,hold_slack_ns,0.017211
fbc_core-p4,max_delays_ns,18.5
fbc_core-p4,period_ns,1
fbc_core-p4,power_mw,115.335
fbc_core-p4,setup_slack_ns,0.176183
fbc_core-p4,synth_cells,4588
fbc_core-p4,timed_endpoints,10481
fbc_core-p4,wire_length_um,73837.9
fbc_core-p4-metal,bench_host_word_cycles,1.6672
fbc_core-p4-metal,bench_host_word_ns,1.6672
fbc_core-p4-metal,cell_area_um2,1094.59
fbc_core-p4-metal,core_area_um2,46363.4
fbc_core-p4-metal,die_area_um2,46363.4
fbc_core-p4-metal,excepted_endpoints,3410
fbc_core-p4-metal,exceptions,14
fbc_core-p4-metal,hold_slack_ns,0.017211
fbc_core-p4-metal,max_delays_ns,18.5
fbc_core-p4-metal,period_ns,1
fbc_core-p4-metal,power_mw,115.335
fbc_core-p4-metal,setup_slack_ns,0.176183
fbc_core-p4-metal,synth_cells,4588
fbc_core-p4-metal,timed_endpoints,10481
fbc_core-p4-metal,wire_length_um,73837.9
fbc_port,bench_host_word_cycles,1.6672
fbc_port,bench_host_word_ns,1.6672
fbc_port,cell_area_um2,2651.23
fbc_port,core_area_um2,8398.08
fbc_port,die_area_um2,9107.25
fbc_port,excepted_endpoints,7852
fbc_port,exceptions,13
fbc_port,hold_slack_ns,0.015847
fbc_port,max_delays_ns,16.5
fbc_port,period_ns,1
fbc_port,power_mw,28.2251
fbc_port,setup_slack_ns,0.163433
fbc_port,synth_cells,14621
fbc_port,timed_endpoints,18238
fbc_port,wire_length_um,85666.3
fbc_port-eco,bench_host_word_cycles,1.6672
fbc_port-eco,bench_host_word_ns,1.6672
fbc_port-eco,cell_area_um2,2652.63
fbc_port-eco,core_area_um2,8398.08
fbc_port-eco,die_area_um2,9107.25
fbc_port-eco,excepted_endpoints,7850
fbc_port-eco,exceptions,13
fbc_port-eco,hold_slack_ns,0.015849
fbc_port-eco,max_delays_ns,16.5
fbc_port-eco,period_ns,1
fbc_port-eco,power_mw,28.2243
fbc_port-eco,setup_slack_ns,0.163433
fbc_port-eco,synth_cells,14644
fbc_port-eco,timed_endpoints,18233
fbc_port-eco,wire_length_um,86241.4
fbc_port-metal,bench_host_word_cycles,1.6672
fbc_port-metal,bench_host_word_ns,1.6672
fbc_port-metal,cell_area_um2,2652.63
fbc_port-metal,core_area_um2,8398.08
fbc_port-metal,die_area_um2,9107.25
fbc_port-metal,excepted_endpoints,7850
fbc_port-metal,exceptions,13
fbc_port-metal,hold_slack_ns,0.015849
fbc_port-metal,max_delays_ns,16.5
fbc_port-metal,period_ns,1
fbc_port-metal,power_mw,28.2244
fbc_port-metal,setup_slack_ns,0.163433
fbc_port-metal,synth_cells,14637
fbc_port-metal,timed_endpoints,18233
fbc_port-metal,wire_length_um,86279
