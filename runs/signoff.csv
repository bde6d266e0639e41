name,figure,value
ulrx_slice,bench_burst_pass_cycles,598
ulrx_slice,bench_busy_from_ns,2.59278e+06
ulrx_slice,bench_busy_to_ns,2.59828e+06
ulrx_slice,bench_lanes,4
ulrx_slice,burst_pass_overhead_cycles,-2
ulrx_slice,cell_area_um2,1.16974e+06
ulrx_slice,core_area_um2,4.49763e+06
ulrx_slice,die_area_um2,4.5927e+06
ulrx_slice,excepted_endpoints,7566
ulrx_slice,exceptions,16
ulrx_slice,hold_slack_ns,0.050261
ulrx_slice,max_delays_ns,7.3
ulrx_slice,period_ns,7.3
ulrx_slice,power_mw,101.397
ulrx_slice,setup_slack_ns,0.063709
ulrx_slice,synth_cells,104365
ulrx_slice,timed_endpoints,39292
ulrx_slice,wire_length_um,4.75212e+06
ulrx_slice-eco_b,bench_burst_pass_cycles,602
ulrx_slice-eco_b,bench_busy_from_ns,2.60961e+06
ulrx_slice-eco_b,bench_busy_to_ns,2.6151e+06
ulrx_slice-eco_b,bench_lanes,4
ulrx_slice-eco_b,burst_pass_overhead_cycles,2
ulrx_slice-eco_b,cell_area_um2,1.17292e+06
ulrx_slice-eco_b,core_area_um2,4.49763e+06
ulrx_slice-eco_b,die_area_um2,4.5927e+06
ulrx_slice-eco_b,excepted_endpoints,7644
ulrx_slice-eco_b,exceptions,16
ulrx_slice-eco_b,hold_slack_ns,0.029328
ulrx_slice-eco_b,max_delays_ns,7.3
ulrx_slice-eco_b,period_ns,7.3
ulrx_slice-eco_b,power_mw,101.516
ulrx_slice-eco_b,setup_slack_ns,0.039837
ulrx_slice-eco_b,synth_cells,104833
ulrx_slice-eco_b,timed_endpoints,39382
ulrx_slice-eco_b,wire_length_um,4.79923e+06
ulrx_slice-eco_a,bench_burst_pass_cycles,598
ulrx_slice-eco_a,bench_busy_from_ns,2.59278e+06
ulrx_slice-eco_a,bench_busy_to_ns,2.59828e+06
ulrx_slice-eco_a,bench_lanes,4
ulrx_slice-eco_a,burst_pass_overhead_cycles,-2
ulrx_slice-eco_a,cell_area_um2,1.17147e+06
ulrx_slice-eco_a,core_area_um2,4.49763e+06
ulrx_slice-eco_a,die_area_um2,4.5927e+06
ulrx_slice-eco_a,excepted_endpoints,7626
ulrx_slice-eco_a,exceptions,16
ulrx_slice-eco_a,hold_slack_ns,0.051243
ulrx_slice-eco_a,max_delays_ns,7.3
ulrx_slice-eco_a,period_ns,7.3
ulrx_slice-eco_a,power_mw,101.52
ulrx_slice-eco_a,setup_slack_ns,0.124089
ulrx_slice-eco_a,synth_cells,104472
ulrx_slice-eco_a,timed_endpoints,39356
ulrx_slice-eco_a,wire_length_um,4.77896e+06
