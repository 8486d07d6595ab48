name,figure,value
tpf,bench_latency_cycles,600
tpf,bench_slot_cycles,648
tpf,cell_area_um2,8885.45
tpf,core_area_um2,25662
tpf,die_area_um2,27105.3
tpf,excepted_endpoints,1578
tpf,exceptions,26
tpf,hold_slack_ns,0.004858
tpf,max_delays_ns,10.625
tpf,period_ns,0.625
tpf,power_mw,85.5334
tpf,setup_slack_ns,0.015334
tpf,synth_cells,43519
tpf,timed_endpoints,51062
tpf,wire_length_um,307071
tpf6,bench_latency_cycles,600
tpf6,bench_slot_cycles,648
tpf6,cell_area_um2,6481.61
tpf6,core_area_um2,17287.9
tpf6,die_area_um2,18476.2
tpf6,excepted_endpoints,1160
tpf6,exceptions,26
tpf6,hold_slack_ns,0.008559
tpf6,max_delays_ns,10.625
tpf6,period_ns,0.625
tpf6,power_mw,46.6438
tpf6,setup_slack_ns,0.01696
tpf6,synth_cells,32173
tpf6,timed_endpoints,38973
tpf6,wire_length_um,201196
