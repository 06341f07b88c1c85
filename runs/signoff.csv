name,figure,value
hje,bench_lanes,4
hje,bench_probe_latency_cycles,19
hje,bench_probes_per_cycle,1
hje,cell_area_um2,14345.1
hje,core_area_um2,76424.9
hje,die_area_um2,78976.9
hje,excepted_endpoints,15059
hje,exceptions,14
hje,hold_slack_ns,-0.006829
hje,max_delays_ns,3.9091
hje,period_ns,1
hje,power_mw,159.063
hje,probe_rate_over_required,1.11111
hje,setup_slack_ns,-0.005971
hje,synth_cells,53767
hje,timed_endpoints,53488
hje,wire_length_um,1.36596e+06
