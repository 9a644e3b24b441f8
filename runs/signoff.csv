name,figure,value
ulva_fec,bench_cycles,52523
ulva_fec,bench_ldpc_iteration_cycles,1610
ulva_fec,bench_polar_iteration_cycles,616
ulva_fec,bench_workload_end_ns,47829.6
ulva_fec,bench_workload_start_ns,33.7
ulva_fec,cell_area_um2,14282.3
ulva_fec,core_area_um2,58301.3
ulva_fec,die_area_um2,60466.2
ulva_fec,die_aspect,1.6
ulva_fec,excepted_endpoints,6000
ulva_fec,exceptions,20
ulva_fec,hold_slack_ns,-0.088476
ulva_fec,max_delays_ns,10.909
ulva_fec,period_ns,0.909
ulva_fec,power_mw,112.259
ulva_fec,setup_slack_ns,-0.087178
ulva_fec,synth_cells,98827
ulva_fec,timed_endpoints,53091
ulva_fec,wire_length_um,1.20143e+06
