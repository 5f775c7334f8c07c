name,figure,value
pinafore,bench_block_cycles,65085
pinafore,bench_idle_from_ns,9.95316e+06
pinafore,bench_idle_to_ns,1.01532e+07
pinafore,bench_load_from_ns,7.95394e+06
pinafore,bench_load_to_ns,8.50394e+06
pinafore,cell_area_um2,627369
pinafore,core_area_um2,5.91586e+06
pinafore,die_area_um2,1.03094e+07
pinafore,excepted_endpoints,926
pinafore,exceptions,21
pinafore,hold_slack_ns,0.029748
pinafore,max_delays_ns,49.775
pinafore,period_ns,9.775
pinafore,power_mw,71.9965
pinafore,setup_slack_ns,0.878726
pinafore,synth_cells,34859
pinafore,timed_endpoints,46958
pinafore,wire_length_um,2.79762e+06
pinafore6,bench_block_cycles,91929
pinafore6,bench_idle_from_ns,1.02063e+07
pinafore6,bench_idle_to_ns,1.04063e+07
pinafore6,bench_load_from_ns,7.95394e+06
pinafore6,bench_load_to_ns,8.50394e+06
pinafore6,cell_area_um2,637958
pinafore6,core_area_um2,6.45492e+06
pinafore6,die_area_um2,1.09543e+07
pinafore6,excepted_endpoints,930
pinafore6,exceptions,21
pinafore6,hold_slack_ns,0.02492
pinafore6,max_delays_ns,49.775
pinafore6,period_ns,9.775
pinafore6,power_mw,72.8982
pinafore6,setup_slack_ns,0.814818
pinafore6,synth_cells,35249
pinafore6,timed_endpoints,48036
pinafore6,wire_length_um,3.03122e+06
pinafore_grid_sum,bench_block_cycles,65085
pinafore_grid_sum,bench_idle_from_ns,9.95316e+06
pinafore_grid_sum,bench_idle_to_ns,1.01532e+07
pinafore_grid_sum,bench_load_from_ns,7.95394e+06
pinafore_grid_sum,bench_load_to_ns,8.50394e+06
pinafore_grid_sum,cell_area_um2,617237
pinafore_grid_sum,core_area_um2,5.91586e+06
pinafore_grid_sum,die_area_um2,1.03094e+07
pinafore_grid_sum,excepted_endpoints,754
pinafore_grid_sum,exceptions,20
pinafore_grid_sum,hold_slack_ns,0.086596
pinafore_grid_sum,max_delays_ns,9.775
pinafore_grid_sum,period_ns,9.775
pinafore_grid_sum,power_mw,71.9089
pinafore_grid_sum,setup_slack_ns,0.900092
pinafore_grid_sum,synth_cells,34428
pinafore_grid_sum,timed_endpoints,45851
pinafore_grid_sum,wire_length_um,2.90141e+06
