name,figure,value
ulva_fec,bench_cycles,52523
ulva_fec,bench_ldpc_iteration_cycles,1610
ulva_fec,bench_polar_iteration_cycles,616
ulva_fec,bench_workload_end_ns,47829.6
ulva_fec,bench_workload_start_ns,33.7
ulva_fec,cell_area_um2,14556.2
ulva_fec,core_area_um2,58301.3
ulva_fec,die_area_um2,60466.2
ulva_fec,die_aspect,1.6
ulva_fec,excepted_endpoints,6418
ulva_fec,exceptions,20
ulva_fec,hold_slack_ns,0.00033
ulva_fec,max_delays_ns,10.909
ulva_fec,period_ns,0.909
ulva_fec,power_mw,111.66
ulva_fec,setup_slack_ns,0.003509
ulva_fec,synth_cells,99471
ulva_fec,timed_endpoints,53116
ulva_fec,wire_length_um,1.1875e+06
ulva_fec_b1,bench_cycles,52524
ulva_fec_b1,bench_ldpc_iteration_cycles,1610
ulva_fec_b1,bench_polar_iteration_cycles,616
ulva_fec_b1,bench_workload_end_ns,47830.5
ulva_fec_b1,bench_workload_start_ns,33.7
ulva_fec_b1,cell_area_um2,14556.2
ulva_fec_b1,core_area_um2,58301.3
ulva_fec_b1,die_area_um2,60466.2
ulva_fec_b1,die_aspect,1.6
ulva_fec_b1,excepted_endpoints,6420
ulva_fec_b1,exceptions,20
ulva_fec_b1,hold_slack_ns,0.000328
ulva_fec_b1,max_delays_ns,10.909
ulva_fec_b1,period_ns,0.909
ulva_fec_b1,power_mw,111.659
ulva_fec_b1,setup_slack_ns,0.003509
ulva_fec_b1,synth_cells,98667
ulva_fec_b1,timed_endpoints,53116
ulva_fec_b1,wire_length_um,1.18773e+06
