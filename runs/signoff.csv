name,figure,value
kpf,bench_cycles,6933
kpf,bench_hit_in_flight_peak,11
kpf,bench_hit_latency_cycles,10
kpf,bench_hit_throughput_pct,100
kpf,bench_hit_window_entries,24
kpf,bench_miss_outstanding_peak,16
kpf,bench_o4_releases_during_miss,96
kpf,bench_o5_other_slot_releases,116
kpf,cell_area_um2,27838.7
kpf,core_area_um2,76750.1
kpf,die_area_um2,79172.4
kpf,excepted_endpoints,8464
kpf,exceptions,29
kpf,hold_slack_ns,-0.143299
kpf,max_delays_ns,1
kpf,period_ns,1.25
kpf,power_mw,126.155
kpf,setup_slack_ns,-0.209126
kpf,synth_cells,146703
kpf,timed_endpoints,106524
kpf,wire_length_um,1.75821e+06
