name,figure,value
larimar_umh,bench_host_lines_per_kcycle,991
larimar_umh,bench_ingress_flits_per_kcycle,999
larimar_umh,bench_response_latency_cycles,7
larimar_umh,bench_search_latency_cycles,70
larimar_umh,cell_area_um2,12250.1
larimar_umh,core_area_um2,101655
larimar_umh,die_area_um2,104434
larimar_umh,excepted_endpoints,11046
larimar_umh,exceptions,9
larimar_umh,hold_slack_ns,0.002681
larimar_umh,max_delays_ns,10.943
larimar_umh,period_ns,0.943
larimar_umh,power_mw,199.282
larimar_umh,setup_slack_ns,0.005212
larimar_umh,synth_cells,58292
larimar_umh,timed_endpoints,66743
larimar_umh,wire_length_um,1.04499e+06
