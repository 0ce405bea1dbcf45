name,figure,value
trembler_hrd,bench_coded_per_lane_kcycle,995
trembler_hrd,bench_cycles,12720
trembler_hrd,bench_latency_max_cycles,12
trembler_hrd,bench_pass_gap_cycles,344
trembler_hrd,bench_samples_per_kcycle,5996
trembler_hrd,cell_area_um2,13915.5
trembler_hrd,core_area_um2,44739.7
trembler_hrd,die_area_um2,46665.9
trembler_hrd,excepted_endpoints,3868
trembler_hrd,exceptions,6
trembler_hrd,hold_slack_ns,0.003011
trembler_hrd,max_delays_ns,1
trembler_hrd,period_ns,1
trembler_hrd,power_mw,64.6186
trembler_hrd,setup_slack_ns,0.003782
trembler_hrd,synth_cells,85012
trembler_hrd,timed_endpoints,45734
trembler_hrd,wire_length_um,660344
