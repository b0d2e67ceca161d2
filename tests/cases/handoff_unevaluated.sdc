set core_period 7.5
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_max_delay $fabric_period -from [get_pins u_bridge.core_ack*/CLK] -to [get_pins u_bridge.u_ack_sync.stage1*/D]
set_max_delay [expr {min($core_period, 8.0)}] -from [get_pins u_bridge.core_read_word*/CLK] -to [get_pins u_bridge.ahb_hrdata*/D]
