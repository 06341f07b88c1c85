name,figure,value
hje,bench_lanes,4
hje,bench_probe_latency_cycles,19
hje,bench_probes_per_cycle,1
hje,cell_area_um2,13521.3
hje,core_area_um2,76424.9
hje,die_area_um2,78976.9
hje,excepted_endpoints,12
hje,exceptions,11
hje,hold_slack_ns,-0.233283
hje,max_delays_ns,3.9091
hje,period_ns,1
hje,power_mw,158.975
hje,probe_rate_over_required,1.11111
hje,setup_slack_ns,-0.753125
hje,synth_cells,52000
hje,timed_endpoints,65947
hje,wire_length_um,1.35628e+06
