name,figure,value
pinafore,bench_block_cycles,65085
pinafore,bench_idle_from_ns,1.16007e+07
pinafore,bench_idle_to_ns,1.18007e+07
pinafore,bench_load_from_ns,9.61282e+06
pinafore,bench_load_to_ns,1.01628e+07
pinafore,cell_area_um2,611574
pinafore,core_area_um2,5.91586e+06
pinafore,die_area_um2,1.03094e+07
pinafore,excepted_endpoints,754
pinafore,exceptions,21
pinafore,hold_slack_ns,0.086594
pinafore,max_delays_ns,9.775
pinafore,period_ns,9.775
pinafore,power_mw,71.7131
pinafore,setup_slack_ns,0.900189
pinafore,synth_cells,34051
pinafore,timed_endpoints,41206
pinafore,wire_length_um,2.8524e+06
