name,figure,value
pinafore,bench_block_cycles,65085
pinafore,bench_idle_from_ns,1.16007e+07
pinafore,bench_idle_to_ns,1.18007e+07
pinafore,bench_load_from_ns,9.61282e+06
pinafore,bench_load_to_ns,1.01628e+07
pinafore,cell_area_um2,612355
pinafore,core_area_um2,5.91586e+06
pinafore,die_area_um2,1.03094e+07
pinafore,excepted_endpoints,746
pinafore,exceptions,22
pinafore,hold_slack_ns,0.032616
pinafore,max_delays_ns,29.775
pinafore,period_ns,9.775
pinafore,power_mw,6.48739
pinafore,setup_slack_ns,0.887582
pinafore,synth_cells,32976
pinafore,timed_endpoints,41172
pinafore,wire_length_um,2.62113e+06
