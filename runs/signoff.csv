name,figure,value
ulrx_slice,bench_burst_pass_cycles,598
ulrx_slice,bench_busy_from_ns,2.59278e+06
ulrx_slice,bench_busy_to_ns,2.59828e+06
ulrx_slice,bench_lanes,4
ulrx_slice,burst_pass_overhead_cycles,-2
ulrx_slice,cell_area_um2,1.17153e+06
ulrx_slice,core_area_um2,4.49763e+06
ulrx_slice,die_area_um2,4.5927e+06
ulrx_slice,excepted_endpoints,7566
ulrx_slice,exceptions,16
ulrx_slice,hold_slack_ns,0.045724
ulrx_slice,max_delays_ns,7.3
ulrx_slice,period_ns,7.3
ulrx_slice,power_mw,101.397
ulrx_slice,setup_slack_ns,0.124428
ulrx_slice,synth_cells,104157
ulrx_slice,timed_endpoints,39294
ulrx_slice,wire_length_um,4.75279e+06
ulrx_slice-eco_a,bench_burst_pass_cycles,598
ulrx_slice-eco_a,bench_lanes,4
ulrx_slice-eco_a,burst_pass_overhead_cycles,-2
ulrx_slice-eco_a,cell_area_um2,1.17315e+06
ulrx_slice-eco_a,core_area_um2,4.49763e+06
ulrx_slice-eco_a,die_area_um2,4.5927e+06
ulrx_slice-eco_a,excepted_endpoints,7632
ulrx_slice-eco_a,exceptions,16
ulrx_slice-eco_a,hold_slack_ns,0.045957
ulrx_slice-eco_a,max_delays_ns,7.3
ulrx_slice-eco_a,period_ns,7.3
ulrx_slice-eco_a,power_mw,66.5218
ulrx_slice-eco_a,setup_slack_ns,0.123606
ulrx_slice-eco_a,synth_cells,105040
ulrx_slice-eco_a,timed_endpoints,39359
ulrx_slice-eco_a,wire_length_um,4.77672e+06
ulrx_slice-eco_b,bench_burst_pass_cycles,602
ulrx_slice-eco_b,bench_lanes,4
ulrx_slice-eco_b,burst_pass_overhead_cycles,2
ulrx_slice-eco_b,cell_area_um2,1.17444e+06
ulrx_slice-eco_b,core_area_um2,4.49763e+06
ulrx_slice-eco_b,die_area_um2,4.5927e+06
ulrx_slice-eco_b,excepted_endpoints,7650
ulrx_slice-eco_b,exceptions,16
ulrx_slice-eco_b,hold_slack_ns,0.047103
ulrx_slice-eco_b,max_delays_ns,7.3
ulrx_slice-eco_b,period_ns,7.3
ulrx_slice-eco_b,power_mw,66.4515
ulrx_slice-eco_b,setup_slack_ns,0.129586
ulrx_slice-eco_b,synth_cells,105161
ulrx_slice-eco_b,timed_endpoints,39385
ulrx_slice-eco_b,wire_length_um,4.79664e+06
