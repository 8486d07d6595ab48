name,figure,value
tpf,bench_latency_cycles,600
tpf,bench_slot_cycles,648
tpf,cell_area_um2,8547.58
tpf,core_area_um2,25662
tpf,die_area_um2,27105.3
tpf,excepted_endpoints,1572
tpf,exceptions,26
tpf,hold_slack_ns,0.008197
tpf,max_delays_ns,15.6944
tpf,period_ns,0.6944
tpf,power_mw,187.333
tpf,setup_slack_ns,0.011935
tpf,synth_cells,42889
tpf,timed_endpoints,50901
tpf,wire_length_um,296349
