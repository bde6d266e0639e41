name,figure,value
ulrx_slice,bench_burst_pass_cycles,598
ulrx_slice,bench_lanes,4
ulrx_slice,burst_pass_overhead_cycles,-2
ulrx_slice,cell_area_um2,1.17153e+06
ulrx_slice,core_area_um2,4.49763e+06
ulrx_slice,die_area_um2,4.5927e+06
ulrx_slice,excepted_endpoints,7570
ulrx_slice,exceptions,16
ulrx_slice,hold_slack_ns,0.045724
ulrx_slice,max_delays_ns,7.3
ulrx_slice,period_ns,7.3
ulrx_slice,power_mw,66.4173
ulrx_slice,setup_slack_ns,0.124428
ulrx_slice,synth_cells,104157
ulrx_slice,timed_endpoints,39294
ulrx_slice,wire_length_um,4.75279e+06
