name,figure,value
rob_bank,bench_acquire_return_gap_max,4
rob_bank,bench_alloc_stall_cycles,0
rob_bank,bench_contended_acquire_release_gap_max,4
rob_bank,bench_cycles,4784
rob_bank,bench_release_to_return_bank0_count,450
rob_bank,bench_release_to_return_bank0_max,6
rob_bank,bench_release_to_return_bank0_mean,6
rob_bank,bench_release_to_return_bank1_count,400
rob_bank,bench_release_to_return_bank1_max,6
rob_bank,bench_release_to_return_bank1_mean,6
rob_bank,bench_release_to_return_bank2_count,350
rob_bank,bench_release_to_return_bank2_max,6
rob_bank,bench_release_to_return_bank2_mean,6
rob_bank,bench_release_to_return_bank3_count,400
rob_bank,bench_release_to_return_bank3_max,6
rob_bank,bench_release_to_return_bank3_mean,6
rob_bank,bench_release_to_return_bank4_count,350
rob_bank,bench_release_to_return_bank4_max,6
rob_bank,bench_release_to_return_bank4_mean,6
rob_bank,bench_release_to_return_bank5_count,400
rob_bank,bench_release_to_return_bank5_max,6
rob_bank,bench_release_to_return_bank5_mean,6
rob_bank,bench_release_to_return_bank6_count,450
rob_bank,bench_release_to_return_bank6_max,6
rob_bank,bench_release_to_return_bank6_mean,6
rob_bank,bench_release_to_return_bank7_count,400
rob_bank,bench_release_to_return_bank7_max,6
rob_bank,bench_release_to_return_bank7_mean,6
rob_bank,bench_release_to_return_max,6
rob_bank,bench_release_to_return_spread,0
rob_bank,bench_same_line_return_gap_max,1
rob_bank,bench_sectors_per_kcycle,1000
rob_bank,bench_steady_end_ns,3287.6
rob_bank,bench_steady_start_ns,879.1
rob_bank,cell_area_um2,4187.19
rob_bank,core_area_um2,7380.98
rob_bank,die_area_um2,7446.88
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.006769
rob_bank,period_ns,1.176
rob_bank,power_mw,50.1539
rob_bank,setup_slack_ns,0.010907
rob_bank,synth_cells,22145
rob_bank,timed_endpoints,24102
rob_bank,wire_length_um,203969
rob_top,bench_acquire_return_gap_max,4
rob_top,bench_alloc_stall_cycles,0
rob_top,bench_contended_acquire_release_gap_max,4
rob_top,bench_cycles,4784
rob_top,bench_release_to_return_bank0_count,450
rob_top,bench_release_to_return_bank0_max,6
rob_top,bench_release_to_return_bank0_mean,6
rob_top,bench_release_to_return_bank1_count,400
rob_top,bench_release_to_return_bank1_max,6
rob_top,bench_release_to_return_bank1_mean,6
rob_top,bench_release_to_return_bank2_count,350
rob_top,bench_release_to_return_bank2_max,6
rob_top,bench_release_to_return_bank2_mean,6
rob_top,bench_release_to_return_bank3_count,400
rob_top,bench_release_to_return_bank3_max,6
rob_top,bench_release_to_return_bank3_mean,6
rob_top,bench_release_to_return_bank4_count,350
rob_top,bench_release_to_return_bank4_max,6
rob_top,bench_release_to_return_bank4_mean,6
rob_top,bench_release_to_return_bank5_count,400
rob_top,bench_release_to_return_bank5_max,6
rob_top,bench_release_to_return_bank5_mean,6
rob_top,bench_release_to_return_bank6_count,450
rob_top,bench_release_to_return_bank6_max,6
rob_top,bench_release_to_return_bank6_mean,6
rob_top,bench_release_to_return_bank7_count,400
rob_top,bench_release_to_return_bank7_max,6
rob_top,bench_release_to_return_bank7_mean,6
rob_top,bench_release_to_return_max,6
rob_top,bench_release_to_return_spread,0
rob_top,bench_same_line_return_gap_max,1
rob_top,bench_sectors_per_kcycle,1000
rob_top,bench_steady_end_ns,3287.6
rob_top,bench_steady_start_ns,879.1
rob_top,cell_area_um2,6255.26
rob_top,core_area_um2,106747
rob_top,die_area_um2,107031
rob_top,excepted_endpoints,5949
rob_top,exceptions,17
rob_top,hold_slack_ns,0.01156
rob_top,max_delays_ns,1.176
rob_top,period_ns,1.176
rob_top,power_mw,432.441
rob_top,setup_slack_ns,0.019457
rob_top,synth_cells,32474
rob_top,timed_endpoints,30812
rob_top,wire_length_um,1.24868e+06
