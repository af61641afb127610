name,figure,value
channel_tracker,bench_cycles_per_symbol,264
channel_tracker,bench_dropped_bins,0
channel_tracker,bench_phase_turnaround_cycles,17
channel_tracker,cell_area_um2,10675.5
channel_tracker,core_area_um2,26805
channel_tracker,die_area_um2,27766.2
channel_tracker,excepted_endpoints,1024
channel_tracker,exceptions,12
channel_tracker,hold_slack_ns,0.00182
channel_tracker,max_delays_ns,7.829
channel_tracker,period_ns,0.943
channel_tracker,power_mw,80.9356
channel_tracker,setup_slack_ns,0.008333
channel_tracker,synth_cells,69306
channel_tracker,timed_endpoints,37898
channel_tracker,wire_length_um,414994
channel_tracker_revb,bench_cycles_per_symbol,264
channel_tracker_revb,bench_dropped_bins,0
channel_tracker_revb,bench_phase_turnaround_cycles,17
channel_tracker_revb,cell_area_um2,10759.8
channel_tracker_revb,core_area_um2,23704.5
channel_tracker_revb,die_area_um2,24647.5
channel_tracker_revb,excepted_endpoints,1012
channel_tracker_revb,exceptions,12
channel_tracker_revb,hold_slack_ns,0.006035
channel_tracker_revb,max_delays_ns,7.829
channel_tracker_revb,period_ns,0.943
channel_tracker_revb,power_mw,80.7365
channel_tracker_revb,setup_slack_ns,0.024893
channel_tracker_revb,synth_cells,68938
channel_tracker_revb,timed_endpoints,37874
channel_tracker_revb,wire_length_um,394891
