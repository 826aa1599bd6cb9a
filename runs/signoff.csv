name,figure,value
tpg_partition,bench_cycles,25918
tpg_partition,bench_samples_per_cycle,7.86
tpg_partition,bench_virus_end_ns,194389
tpg_partition,bench_virus_start_ns,27132
tpg_partition,cell_area_um2,1.13048e+06
tpg_partition,core_area_um2,2.65837e+06
tpg_partition,die_area_um2,2.686e+06
tpg_partition,excepted_endpoints,478
tpg_partition,exceptions,8
tpg_partition,hold_slack_ns,0.060426
tpg_partition,max_delays_ns,7.5
tpg_partition,multicycles,3
tpg_partition,period_ns,7.5
tpg_partition,power_mw,84.377
tpg_partition,setup_slack_ns,0.043339
tpg_partition,synth_cells,84738
tpg_partition,timed_endpoints,47786
tpg_partition,wire_length_um,3.81874e+06
tpg_partition_resync,bench_cycles,25883
tpg_partition_resync,bench_samples_per_cycle,7.87
tpg_partition_resync,bench_virus_end_ns,194126
tpg_partition_resync,bench_virus_start_ns,27152
tpg_partition_resync,cell_area_um2,1.10721e+06
tpg_partition_resync,core_area_um2,2.65837e+06
tpg_partition_resync,die_area_um2,2.686e+06
tpg_partition_resync,excepted_endpoints,492
tpg_partition_resync,exceptions,8
tpg_partition_resync,hold_slack_ns,0.050178
tpg_partition_resync,max_delays_ns,7.5
tpg_partition_resync,multicycles,3
tpg_partition_resync,period_ns,7.5
tpg_partition_resync,power_mw,70.7511
tpg_partition_resync,setup_slack_ns,-0.151767
tpg_partition_resync,synth_cells,83750
tpg_partition_resync,timed_endpoints,47499
tpg_partition_resync,wire_length_um,3.94573e+06
tpg_top,bench_cycles,25918
tpg_top,bench_samples_per_cycle,7.86
tpg_top,bench_virus_end_ns,194389
tpg_top,bench_virus_start_ns,27132
tpg_top,cell_area_um2,517868
tpg_top,core_area_um2,1.24328e+07
tpg_top,die_area_um2,1.2496e+07
tpg_top,excepted_endpoints,12640
tpg_top,exceptions,17
tpg_top,hold_slack_ns,0.058323
tpg_top,max_delays_ns,47.5
tpg_top,period_ns,7.5
tpg_top,power_mw,392.096
tpg_top,setup_slack_ns,0.013784
tpg_top,synth_cells,22566
tpg_top,timed_endpoints,25176
tpg_top,wire_length_um,2.13074e+06
tpg_top_resync,bench_cycles,25883
tpg_top_resync,bench_samples_per_cycle,7.87
tpg_top_resync,bench_virus_end_ns,194126
tpg_top_resync,bench_virus_start_ns,27152
tpg_top_resync,cell_area_um2,528299
tpg_top_resync,core_area_um2,1.24328e+07
tpg_top_resync,die_area_um2,1.2496e+07
tpg_top_resync,excepted_endpoints,12643
tpg_top_resync,exceptions,17
tpg_top_resync,hold_slack_ns,0.004262
tpg_top_resync,max_delays_ns,47.5
tpg_top_resync,period_ns,7.5
tpg_top_resync,power_mw,337.816
tpg_top_resync,setup_slack_ns,-4.27536
tpg_top_resync,synth_cells,22539
tpg_top_resync,timed_endpoints,25184
tpg_top_resync,wire_length_um,2.67182e+06
