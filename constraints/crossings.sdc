# each of the bridge's four bounds is one core period of the level, $core_period (constraints/period_LEVEL.sdc)

# clk_fabric to clk_core: bridge request and the transfer held behind it
# the request enters a two-stage synchroniser; one core period keeps its skew to the held transfer below a stage
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_bridge.fabric_request*/CLK] -to [get_pins u_bridge.u_request_sync.stage1*/D]
# asynchronous crossing, hold is not meaningful
set_false_path -hold -from [get_pins u_bridge.fabric_request*/CLK] -to [get_pins u_bridge.u_request_sync.stage1*/D]
# held address, direction and write data are loaded before the request rises and read two core cycles after it is synchronised,
# so one core period leaves them settled a period early, even through the register read multiplexer
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_bridge.held_address*/CLK u_bridge.held_write*/CLK}] -to [get_clocks clk_core]
# held while the core reads them, hold is not meaningful
set_false_path -hold -from [get_pins {u_bridge.held_address*/CLK u_bridge.held_write*/CLK}] -to [get_clocks clk_core]

# clk_core to clk_fabric: acknowledge and read word
# the acknowledge enters a two-stage synchroniser, bounded like the request
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_bridge.core_ack*/CLK] -to [get_pins u_bridge.u_ack_sync.stage1*/D]
# asynchronous crossing, hold is not meaningful
set_false_path -hold -from [get_pins u_bridge.core_ack*/CLK] -to [get_pins u_bridge.u_ack_sync.stage1*/D]
# the read word is loaded with the acknowledge's rise and sampled two fabric edges after the synchroniser first sees it
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_bridge.core_read_word*/CLK] -to [get_pins u_bridge.ahb_hrdata*/D]
# held until the acknowledge falls, hold is not meaningful
set_false_path -hold -from [get_pins u_bridge.core_read_word*/CLK] -to [get_pins u_bridge.ahb_hrdata*/D]

# resets
# rst_core_n is launched against clk_core only so that the checker has a reference, and the bound below governs
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
# it asserts asynchronously and is released through synchronisers, or straight from the pin in test, so the bound only keeps its tree short
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
# the release is resynchronised, so there is no hold requirement against either clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n is released synchronously to clk_fabric and timed as a bus input (constraints/interfaces.sdc),
# so recovery and removal are checked at every register that it resets
