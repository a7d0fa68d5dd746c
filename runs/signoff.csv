name,figure,value
reconciler,bench_drain_end_ns,5663
reconciler,bench_drain_start_ns,4817
reconciler,bench_latency_cycles,16
reconciler,bench_updates_per_cycle,2
reconciler,cell_area_um2,18588.5
reconciler,core_area_um2,45626
reconciler,die_area_um2,47491.5
reconciler,excepted_endpoints,368
reconciler,exceptions,18
reconciler,hold_slack_ns,0.000978
reconciler,max_delays_ns,12.456
reconciler,period_ns,1.176
reconciler,power_mw,97.0866
reconciler,setup_slack_ns,0.005322
reconciler,synth_cells,120150
reconciler,timed_endpoints,80520
reconciler,wire_length_um,945505
reconciler-eco,bench_drain_end_ns,5668
reconciler-eco,bench_drain_start_ns,4822
reconciler-eco,bench_latency_cycles,16
reconciler-eco,bench_updates_per_cycle,2
reconciler-eco,cell_area_um2,14731.1
reconciler-eco,core_area_um2,45510.6
reconciler-eco,die_area_um2,47373.8
reconciler-eco,excepted_endpoints,368
reconciler-eco,exceptions,18
reconciler-eco,hold_slack_ns,0.008041
reconciler-eco,max_delays_ns,12.456
reconciler-eco,period_ns,1.176
reconciler-eco,power_mw,93.09
reconciler-eco,setup_slack_ns,0.007792
reconciler-eco,synth_cells,94493
reconciler-eco,timed_endpoints,68132
reconciler-eco,wire_length_um,754125
