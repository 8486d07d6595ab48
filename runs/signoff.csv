name,figure,value
tpf,bench_latency_cycles,600
tpf,bench_slot_cycles,648
tpf,cell_area_um2,8714.74
tpf,core_area_um2,25662
tpf,die_area_um2,27105.3
tpf,excepted_endpoints,1570
tpf,exceptions,26
tpf,hold_slack_ns,0.007057
tpf,max_delays_ns,15.625
tpf,period_ns,0.625
tpf,power_mw,85.2061
tpf,setup_slack_ns,0.016975
tpf,synth_cells,43256
tpf,timed_endpoints,51052
tpf,wire_length_um,295319
tpf6,bench_latency_cycles,600
tpf6,bench_slot_cycles,648
tpf6,cell_area_um2,6501.28
tpf6,core_area_um2,17287.9
tpf6,die_area_um2,18476.2
tpf6,excepted_endpoints,1160
tpf6,exceptions,26
tpf6,hold_slack_ns,0.008308
tpf6,max_delays_ns,15.625
tpf6,period_ns,0.625
tpf6,power_mw,46.6889
tpf6,setup_slack_ns,0.017939
tpf6,synth_cells,32149
tpf6,timed_endpoints,38967
tpf6,wire_length_um,205897
