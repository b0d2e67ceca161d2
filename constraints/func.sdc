source constraints/clocks.sdc

# functional mode: scan muxes and reset bypasses held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
