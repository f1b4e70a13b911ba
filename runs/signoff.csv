name,figure,value
dtc,bench_evict_cycles_per_tile,16
dtc,bench_fill_compressed_cycles_per_tile,4
dtc,bench_fill_latency_cycles,7
dtc,bench_fill_raw_cycles_per_tile,6
dtc,cell_area_um2,15104.3
dtc,core_area_um2,41385.7
dtc,die_area_um2,43197.9
dtc,excepted_endpoints,24
dtc,exceptions,6
dtc,hold_slack_ns,0.001547
dtc,max_delays_ns,1
dtc,period_ns,1
dtc,power_mw,61.065
dtc,setup_slack_ns,0.007416
dtc,synth_cells,82880
dtc,timed_endpoints,75726
dtc,wire_length_um,979643
