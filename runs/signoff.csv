name,figure,value
zrr,bench_mover_cycles_per_block,128
zrr,bench_read_cycles_per_kread,1000
zrr,bench_read_latency_cycles,4
zrr,cell_area_um2,9153.4
zrr,core_area_um2,67590.5
zrr,die_area_um2,67744.5
zrr,excepted_endpoints,580
zrr,exceptions,14
zrr,hold_slack_ns,0.006243
zrr,max_delays_ns,3.676
zrr,period_ns,1.176
zrr,power_mw,148.365
zrr,setup_slack_ns,0.014641
zrr,synth_cells,57821
zrr,timed_endpoints,44600
zrr,wire_length_um,892980
