name,figure,value
ptk,bench_frame_cycles,16384
ptk,bench_record_latency,68
ptk,cell_area_um2,1.13547e+06
ptk,core_area_um2,3.62986e+06
ptk,die_area_um2,3.71531e+06
ptk,excepted_endpoints,14862
ptk,exceptions,14
ptk,hold_slack_ns,0.05048
ptk,max_delays_ns,20.75
ptk,period_ns,8.5
ptk,power_mw,43.6958
ptk,setup_slack_ns,0.821583
ptk,synth_cells,46293
ptk,timed_endpoints,68228
ptk,wire_length_um,3.87559e+06
ptk_133,bench_frame_cycles,16384
ptk_133,bench_record_latency,68
ptk_133,cell_area_um2,1.14884e+06
ptk_133,core_area_um2,3.62986e+06
ptk_133,die_area_um2,3.71531e+06
ptk_133,excepted_endpoints,14748
ptk_133,exceptions,14
ptk_133,hold_slack_ns,0.025657
ptk_133,max_delays_ns,19.25
ptk_133,period_ns,7.5
ptk_133,power_mw,50.1836
ptk_133,setup_slack_ns,0.160485
ptk_133,synth_cells,46334
ptk_133,timed_endpoints,67943
ptk_133,wire_length_um,4.03716e+06
ptk_133_eco,bench_frame_cycles,16384
ptk_133_eco,bench_record_latency,68
ptk_133_eco,cell_area_um2,1.15031e+06
ptk_133_eco,core_area_um2,3.62986e+06
ptk_133_eco,die_area_um2,3.71531e+06
ptk_133_eco,eco_cells_touched,166
ptk_133_eco,excepted_endpoints,14774
ptk_133_eco,exceptions,14
ptk_133_eco,hold_slack_ns,0.025642
ptk_133_eco,max_delays_ns,19.25
ptk_133_eco,period_ns,7.5
ptk_133_eco,power_mw,50.1901
ptk_133_eco,setup_slack_ns,0.16026
ptk_133_eco,synth_cells,46611
ptk_133_eco,timed_endpoints,67978
ptk_133_eco,wire_length_um,4.0514e+06
ptk_eco,bench_frame_cycles,16384
ptk_eco,bench_record_latency,68
ptk_eco,cell_area_um2,1.13547e+06
ptk_eco,core_area_um2,3.62986e+06
ptk_eco,die_area_um2,3.71531e+06
ptk_eco,eco_cells_touched,0
ptk_eco,excepted_endpoints,14878
ptk_eco,exceptions,14
ptk_eco,hold_slack_ns,0.050072
ptk_eco,max_delays_ns,20.75
ptk_eco,period_ns,8.5
ptk_eco,power_mw,43.6989
ptk_eco,setup_slack_ns,0.798439
ptk_eco,synth_cells,46282
ptk_eco,timed_endpoints,68238
ptk_eco,wire_length_um,3.89673e+06
