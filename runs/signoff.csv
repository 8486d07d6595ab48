name,figure,value
tpf,bench_latency_cycles,600
tpf,bench_slot_cycles,648
tpf,cell_area_um2,8574.95
tpf,core_area_um2,25662
tpf,die_area_um2,27105.3
tpf,excepted_endpoints,1574
tpf,exceptions,26
tpf,hold_slack_ns,0.007243
tpf,max_delays_ns,15.6944
tpf,period_ns,0.6944
tpf,power_mw,78.4737
tpf,setup_slack_ns,0.023575
tpf,synth_cells,42456
tpf,timed_endpoints,51054
tpf,wire_length_um,295906
