# clocks, both from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode: resets come straight from their pins and the memories stay disabled
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl

# clk_core: tester channels on the chains, the scan enable and the functional ports, a quarter of the period each way
# scan_en is left free, so that both the shift and the capture paths are timed at the tester's clock
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {scan_en s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# clk_fabric: chain 8 and the bus
set outside [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay {*}$outside -max 10.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 10.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

source constraints/crossings.sdc

# the tester holds rst_fabric_n inactive through shift and capture, as rst_core_n (constraints/crossings.sdc):
# launched against clk_fabric only so that the checker has a reference, with a bound that keeps its tree short
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]
