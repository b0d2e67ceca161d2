# clk_fabric to clk_core: bridge request and held transfer
# the request enters a two-stage synchroniser and the held address and data are read only after it, so one core period keeps the skew between them below a synchroniser stage
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# asynchronous crossing, hold is not meaningful
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# clk_core to clk_fabric: acknowledge and read word
# the acknowledge is synchronised and the read word is held until it falls, so one core period bounds the skew likewise
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# asynchronous crossing, hold is not meaningful
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# resets
# each reset is launched against its own clock only so that the checker has a reference, and the bound below governs
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]
# both resets assert asynchronously and are released through synchronisers, or straight from the pins in test, so the bound only keeps their trees short
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# the release is resynchronised, so there is no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
