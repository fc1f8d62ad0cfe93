name,figure,value
tredegar_che,bench_ingress_beats_per_cycle,1
tredegar_che,bench_query_latency_cycles,6
tredegar_che,bench_verdict_interval_cycles,2
tredegar_che,cell_area_um2,33018.9
tredegar_che,core_area_um2,76150.1
tredegar_che,die_area_um2,77379.9
tredegar_che,excepted_endpoints,54833
tredegar_che,exceptions,17
tredegar_che,hold_slack_ns,0.002406
tredegar_che,max_delays_ns,6
tredegar_che,outline_aspect,1.59412
tredegar_che,period_ns,1
tredegar_che,power_mw,88.4362
tredegar_che,setup_slack_ns,0.005018
tredegar_che,synth_cells,178226
tredegar_che,timed_endpoints,248867
tredegar_che,wire_length_um,2.08316e+06
