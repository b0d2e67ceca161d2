name,figure,value
ptk,bench_frame_cycles,16384
ptk,bench_record_latency,68
ptk,cell_area_um2,1.13216e+06
ptk,core_area_um2,3.62986e+06
ptk,die_area_um2,3.71531e+06
ptk,excepted_endpoints,14864
ptk,exceptions,16
ptk,hold_slack_ns,0.080574
ptk,max_delays_ns,20.75
ptk,period_ns,8.5
ptk,power_mw,21.0305
ptk,setup_slack_ns,0.778903
ptk,synth_cells,44802
ptk,timed_endpoints,68585
ptk,wire_length_um,3.84551e+06
ptk_133,bench_frame_cycles,16384
ptk_133,bench_record_latency,68
ptk_133,cell_area_um2,1.14335e+06
ptk_133,core_area_um2,3.62986e+06
ptk_133,die_area_um2,3.71531e+06
ptk_133,excepted_endpoints,14756
ptk_133,exceptions,16
ptk_133,hold_slack_ns,0.027332
ptk_133,max_delays_ns,19.25
ptk_133,period_ns,7.5
ptk_133,power_mw,24.9172
ptk_133,setup_slack_ns,0.212752
ptk_133,synth_cells,45224
ptk_133,timed_endpoints,68315
ptk_133,wire_length_um,4.08532e+06
ptk_133_eco,bench_frame_cycles,16384
ptk_133_eco,bench_record_latency,68
ptk_133_eco,cell_area_um2,1.14499e+06
ptk_133_eco,core_area_um2,3.62986e+06
ptk_133_eco,die_area_um2,3.71531e+06
ptk_133_eco,eco_cells_touched,177
ptk_133_eco,excepted_endpoints,14782
ptk_133_eco,exceptions,16
ptk_133_eco,hold_slack_ns,0.027311
ptk_133_eco,max_delays_ns,19.25
ptk_133_eco,period_ns,7.5
ptk_133_eco,power_mw,24.9244
ptk_133_eco,setup_slack_ns,0.195151
ptk_133_eco,synth_cells,45389
ptk_133_eco,timed_endpoints,68350
ptk_133_eco,wire_length_um,4.11177e+06
ptk_compact,bench_frame_cycles,16384
ptk_compact,bench_record_latency,68
ptk_compact,cell_area_um2,1.14064e+06
ptk_compact,core_area_um2,2.88649e+06
ptk_compact,die_area_um2,2.96284e+06
ptk_compact,excepted_endpoints,14868
ptk_compact,exceptions,16
ptk_compact,hold_slack_ns,0.059282
ptk_compact,max_delays_ns,20.75
ptk_compact,period_ns,8.5
ptk_compact,power_mw,21.4889
ptk_compact,setup_slack_ns,0.419504
ptk_compact,synth_cells,44802
ptk_compact,timed_endpoints,68595
ptk_compact,wire_length_um,3.85491e+06
ptk_compact_eco,bench_frame_cycles,16384
ptk_compact_eco,bench_record_latency,68
ptk_compact_eco,cell_area_um2,1.14064e+06
ptk_compact_eco,core_area_um2,2.88649e+06
ptk_compact_eco,die_area_um2,2.96284e+06
ptk_compact_eco,eco_cells_touched,0
ptk_compact_eco,excepted_endpoints,14884
ptk_compact_eco,exceptions,16
ptk_compact_eco,hold_slack_ns,0.059558
ptk_compact_eco,max_delays_ns,20.75
ptk_compact_eco,period_ns,8.5
ptk_compact_eco,power_mw,21.4983
ptk_compact_eco,setup_slack_ns,0.407662
ptk_compact_eco,synth_cells,44878
ptk_compact_eco,timed_endpoints,68605
ptk_compact_eco,wire_length_um,3.882e+06
ptk_eco,bench_frame_cycles,16384
ptk_eco,bench_record_latency,68
ptk_eco,cell_area_um2,1.13216e+06
ptk_eco,core_area_um2,3.62986e+06
ptk_eco,die_area_um2,3.71531e+06
ptk_eco,eco_cells_touched,0
ptk_eco,excepted_endpoints,14880
ptk_eco,exceptions,16
ptk_eco,hold_slack_ns,0.080574
ptk_eco,max_delays_ns,20.75
ptk_eco,period_ns,8.5
ptk_eco,power_mw,21.0368
ptk_eco,setup_slack_ns,0.779661
ptk_eco,synth_cells,44878
ptk_eco,timed_endpoints,68595
ptk_eco,wire_length_um,3.87339e+06
