source constraints/electrical.sdc

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_core: pixel stream, west edge
set outside [at_mean_arrival clk_core]
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 5.5 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 5.5 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# clk_core: track records, east edge
set_input_delay {*}$outside -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set record_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 3.8 $record_outputs
set_output_delay {*}$outside -min 0.0 $record_outputs

# clk_core: scan chains 0 to 7, which carry functional data in capture; half the core period is left outside the block
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {$core_period / 2.0}] $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# clk_fabric: AHB-Lite, north edge
set outside [at_mean_arrival clk_fabric]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 6.7 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 6.7 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs
# the fabric releases rst_fabric_n from a clk_fabric register within the bus inputs' window (doc/integration.rst)
set_input_delay {*}$outside -max 6.7 [get_ports rst_fabric_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_fabric_n]

# clk_fabric: scan chain 8
set_input_delay {*}$outside -max 8.3 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 8.3 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

source constraints/crossings.sdc

# clk_core: association loop in u_tracker, claimed and valid back to themselves
# a tighter bound than the period, not a relaxation: half the core period keeps room for a later term in the allocation condition
set_max_delay [expr {$core_period / 2.0}] -from [get_pins {u_tracker.claimed*/CLK u_tracker.valid*/CLK}] -to [get_pins {u_tracker.claimed*/D u_tracker.valid*/D}]
