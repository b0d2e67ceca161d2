name,figure,value
ptk,bench_frame_cycles,16384
ptk,bench_record_latency,68
ptk,cell_area_um2,1.12992e+06
ptk,core_area_um2,3.62986e+06
ptk,die_area_um2,3.71531e+06
ptk,excepted_endpoints,14876
ptk,exceptions,14
ptk,hold_slack_ns,0.040635
ptk,max_delays_ns,20.75
ptk,period_ns,8.5
ptk,power_mw,21.1391
ptk,setup_slack_ns,0.671029
ptk,synth_cells,44780
ptk,timed_endpoints,68603
ptk,wire_length_um,3.94716e+06
ptk_133,bench_frame_cycles,16384
ptk_133,bench_record_latency,68
ptk_133,cell_area_um2,1.12449e+06
ptk_133,core_area_um2,3.62986e+06
ptk_133,die_area_um2,3.71531e+06
ptk_133,excepted_endpoints,14766
ptk_133,exceptions,14
ptk_133,hold_slack_ns,0.018695
ptk_133,max_delays_ns,19.25
ptk_133,period_ns,7.5
ptk_133,power_mw,23.5777
ptk_133,setup_slack_ns,0.207493
ptk_133,synth_cells,45179
ptk_133,timed_endpoints,68328
ptk_133,wire_length_um,4.0905e+06
ptk_133_eco,bench_frame_cycles,16384
ptk_133_eco,bench_record_latency,68
ptk_133_eco,cell_area_um2,1.12603e+06
ptk_133_eco,core_area_um2,3.62986e+06
ptk_133_eco,die_area_um2,3.71531e+06
ptk_133_eco,eco_cells_touched,177
ptk_133_eco,excepted_endpoints,14792
ptk_133_eco,exceptions,14
ptk_133_eco,hold_slack_ns,0.018838
ptk_133_eco,max_delays_ns,19.25
ptk_133_eco,period_ns,7.5
ptk_133_eco,power_mw,23.5842
ptk_133_eco,setup_slack_ns,0.207146
ptk_133_eco,synth_cells,45345
ptk_133_eco,timed_endpoints,68363
ptk_133_eco,wire_length_um,4.11317e+06
ptk_compact,bench_frame_cycles,16384
ptk_compact,bench_record_latency,68
ptk_compact,cell_area_um2,1.13746e+06
ptk_compact,core_area_um2,2.88649e+06
ptk_compact,die_area_um2,2.96284e+06
ptk_compact,excepted_endpoints,14878
ptk_compact,exceptions,14
ptk_compact,hold_slack_ns,0.065262
ptk_compact,max_delays_ns,20.75
ptk_compact,period_ns,8.5
ptk_compact,power_mw,21.009
ptk_compact,setup_slack_ns,0.630803
ptk_compact,synth_cells,44780
ptk_compact,timed_endpoints,68608
ptk_compact,wire_length_um,3.92245e+06
ptk_compact_eco,bench_frame_cycles,16384
ptk_compact_eco,bench_record_latency,68
ptk_compact_eco,cell_area_um2,1.13746e+06
ptk_compact_eco,core_area_um2,2.88649e+06
ptk_compact_eco,die_area_um2,2.96284e+06
ptk_compact_eco,eco_cells_touched,0
ptk_compact_eco,excepted_endpoints,14894
ptk_compact_eco,exceptions,14
ptk_compact_eco,hold_slack_ns,0.065184
ptk_compact_eco,max_delays_ns,20.75
ptk_compact_eco,period_ns,8.5
ptk_compact_eco,power_mw,21.0154
ptk_compact_eco,setup_slack_ns,0.492034
ptk_compact_eco,synth_cells,45068
ptk_compact_eco,timed_endpoints,68618
ptk_compact_eco,wire_length_um,3.9559e+06
ptk_eco,bench_frame_cycles,16384
ptk_eco,bench_record_latency,68
ptk_eco,cell_area_um2,1.12992e+06
ptk_eco,core_area_um2,3.62986e+06
ptk_eco,die_area_um2,3.71531e+06
ptk_eco,eco_cells_touched,0
ptk_eco,excepted_endpoints,14892
ptk_eco,exceptions,14
ptk_eco,hold_slack_ns,0.040635
ptk_eco,max_delays_ns,20.75
ptk_eco,period_ns,8.5
ptk_eco,power_mw,21.1441
ptk_eco,setup_slack_ns,0.629124
ptk_eco,synth_cells,45068
ptk_eco,timed_endpoints,68613
ptk_eco,wire_length_um,3.97144e+06
