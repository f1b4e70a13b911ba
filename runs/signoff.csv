name,figure,value
dtc,bench_evict_cycles_per_tile,16
dtc,bench_fill_compressed_cycles_per_tile,4
dtc,bench_fill_latency_cycles,7
dtc,bench_fill_raw_cycles_per_tile,6
dtc,cell_area_um2,16151.3
dtc,core_area_um2,41385.7
dtc,die_area_um2,43197.9
dtc,excepted_endpoints,24
dtc,exceptions,6
dtc,hold_slack_ns,0.000999
dtc,max_delays_ns,1
dtc,period_ns,1
dtc,power_mw,60.355
dtc,setup_slack_ns,0.00544
dtc,synth_cells,87710
dtc,timed_endpoints,82506
dtc,wire_length_um,1.04866e+06
