name,figure,value
tpg_partition,bench_cycles,25926
tpg_partition,bench_samples_per_cycle,7.87
tpg_partition,bench_virus_end_ns,194449
tpg_partition,bench_virus_start_ns,27152
tpg_partition,cell_area_um2,1.11057e+06
tpg_partition,core_area_um2,2.65837e+06
tpg_partition,die_area_um2,2.686e+06
tpg_partition,excepted_endpoints,488
tpg_partition,exceptions,9
tpg_partition,hold_slack_ns,0.047814
tpg_partition,max_delays_ns,7.5
tpg_partition,multicycles,3
tpg_partition,period_ns,7.5
tpg_partition,power_mw,74.4269
tpg_partition,setup_slack_ns,-0.09816
tpg_partition,synth_cells,102846
tpg_partition,timed_endpoints,34749
tpg_partition,wire_length_um,3.71642e+06
tpg_top,bench_cycles,25926
tpg_top,bench_samples_per_cycle,7.87
tpg_top,bench_virus_end_ns,194449
tpg_top,bench_virus_start_ns,27152
tpg_top,cell_area_um2,480843
tpg_top,core_area_um2,1.24328e+07
tpg_top,die_area_um2,1.2496e+07
tpg_top,excepted_endpoints,322
tpg_top,exceptions,16
tpg_top,hold_slack_ns,0.02866
tpg_top,max_delays_ns,7.5
tpg_top,period_ns,7.5
tpg_top,power_mw,349.339
tpg_top,setup_slack_ns,0.005328
tpg_top,synth_cells,20060
tpg_top,timed_endpoints,20364
tpg_top,wire_length_um,2.09303e+06
