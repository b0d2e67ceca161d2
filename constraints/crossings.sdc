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
# each reset is launched against its own clock only so that the checker has a reference, and the bound below governs
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]
# both resets assert asynchronously and are released through synchronisers, or straight from the pins in test, so the bound only keeps their trees short
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# the release is resynchronised, so there is no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
