name,figure,value
dmr_top,bench_cycles,99000
dmr_top,bench_cycles_per_symbol,11
dmr_top,bench_fe_error_latency_cycles,6
dmr_top,bench_mbist_cycles,10252
dmr_top,bench_output_latency_cycles,5
dmr_top,bench_steady_from_ns,415209
dmr_top,bench_steady_to_ns,836068
dmr_top,cell_area_um2,1.0965e+06
dmr_top,core_area_um2,3.19977e+06
dmr_top,die_area_um2,3.28013e+06
dmr_top,excepted_endpoints,13740
dmr_top,exceptions,9
dmr_top,hold_slack_ns,0.082274
dmr_top,max_delays_ns,58.4459
dmr_top,period_ns,8.4459
dmr_top,power_mw,26.401
dmr_top,setup_slack_ns,1.16866
dmr_top,synth_cells,42204
dmr_top,timed_endpoints,85111
dmr_top,wire_length_um,3.06465e+06
dmr_top_eco,bench_cycles,99000
dmr_top_eco,bench_cycles_per_symbol,11
dmr_top_eco,bench_fe_error_latency_cycles,6
dmr_top_eco,bench_mbist_cycles,10252
dmr_top_eco,bench_output_latency_cycles,5
dmr_top_eco,bench_steady_from_ns,415209
dmr_top_eco,bench_steady_to_ns,836068
dmr_top_eco,cell_area_um2,1.07157e+06
dmr_top_eco,core_area_um2,3.19977e+06
dmr_top_eco,die_area_um2,3.28013e+06
dmr_top_eco,excepted_endpoints,13668
dmr_top_eco,exceptions,9
dmr_top_eco,hold_slack_ns,0.086036
dmr_top_eco,max_delays_ns,58.4459
dmr_top_eco,period_ns,8.4459
dmr_top_eco,power_mw,26.2694
dmr_top_eco,setup_slack_ns,1.03405
dmr_top_eco,synth_cells,41773
dmr_top_eco,timed_endpoints,85874
dmr_top_eco,wire_length_um,3.04352e+06
dmr_top_seen,bench_cycles,99000
dmr_top_seen,bench_cycles_per_symbol,11
dmr_top_seen,bench_fe_error_latency_cycles,6
dmr_top_seen,bench_mbist_cycles,10252
dmr_top_seen,bench_output_latency_cycles,5
dmr_top_seen,bench_steady_from_ns,415209
dmr_top_seen,bench_steady_to_ns,836068
dmr_top_seen,cell_area_um2,1.09536e+06
dmr_top_seen,core_area_um2,3.19977e+06
dmr_top_seen,die_area_um2,3.28013e+06
dmr_top_seen,excepted_endpoints,13670
dmr_top_seen,exceptions,9
dmr_top_seen,hold_slack_ns,0.086113
dmr_top_seen,max_delays_ns,58.4459
dmr_top_seen,period_ns,8.4459
dmr_top_seen,power_mw,26.273
dmr_top_seen,setup_slack_ns,1.02667
dmr_top_seen,synth_cells,41683
dmr_top_seen,timed_endpoints,85883
dmr_top_seen,wire_length_um,3.0629e+06
dmr_top_spare,bench_cycles,99000
dmr_top_spare,bench_cycles_per_symbol,11
dmr_top_spare,bench_fe_error_latency_cycles,6
dmr_top_spare,bench_mbist_cycles,10252
dmr_top_spare,bench_output_latency_cycles,5
dmr_top_spare,bench_steady_from_ns,415209
dmr_top_spare,bench_steady_to_ns,836068
dmr_top_spare,cell_area_um2,1.09536e+06
dmr_top_spare,core_area_um2,3.19977e+06
dmr_top_spare,die_area_um2,3.28013e+06
dmr_top_spare,excepted_endpoints,13668
dmr_top_spare,exceptions,9
dmr_top_spare,hold_slack_ns,0.086113
dmr_top_spare,max_delays_ns,58.4459
dmr_top_spare,period_ns,8.4459
dmr_top_spare,power_mw,26.273
dmr_top_spare,setup_slack_ns,1.02667
dmr_top_spare,synth_cells,41773
dmr_top_spare,timed_endpoints,85874
dmr_top_spare,wire_length_um,3.06218e+06
dmr_top_square,bench_cycles,99000
dmr_top_square,bench_cycles_per_symbol,11
dmr_top_square,bench_fe_error_latency_cycles,6
dmr_top_square,bench_mbist_cycles,10252
dmr_top_square,bench_output_latency_cycles,5
dmr_top_square,bench_steady_from_ns,415209
dmr_top_square,bench_steady_to_ns,836068
dmr_top_square,cell_area_um2,1.09178e+06
dmr_top_square,core_area_um2,2.82289e+06
dmr_top_square,die_area_um2,3.27911e+06
dmr_top_square,excepted_endpoints,13670
dmr_top_square,exceptions,9
dmr_top_square,hold_slack_ns,0.059923
dmr_top_square,max_delays_ns,58.4459
dmr_top_square,period_ns,8.4459
dmr_top_square,power_mw,26.0082
dmr_top_square,setup_slack_ns,0.870571
dmr_top_square,synth_cells,41683
dmr_top_square,timed_endpoints,85889
dmr_top_square,wire_length_um,3.02705e+06
