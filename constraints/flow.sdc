source constraints/clocks.sdc
source constraints/interfaces.sdc

# layout only: scan_en and scan_mode stay free, so that repair also sees the shift paths and the reset bypass;
# the sign-off modes hold them by case analysis
# both are static in function and change only between shift and capture, so like the resets they get a bound of their own
set_input_delay 0.0 -clock clk_core [get_ports {scan_en scan_mode}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# their hold against the tester is judged in the shift mode at 25 MHz, and here it would be taken across the two clocks
set_false_path -hold -from [get_ports {scan_en scan_mode}]
