name,figure,value
ptk,bench_frame_cycles,16384
ptk,bench_record_latency,68
ptk,cell_area_um2,1.13282e+06
ptk,core_area_um2,3.62986e+06
ptk,die_area_um2,3.71531e+06
ptk,excepted_endpoints,14608
ptk,exceptions,14
ptk,hold_slack_ns,0.069649
ptk,max_delays_ns,20.75
ptk,period_ns,8.5
ptk,power_mw,46.05
ptk,setup_slack_ns,0.734428
ptk,synth_cells,46021
ptk,timed_endpoints,67453
ptk,wire_length_um,3.99089e+06
