# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are the block's supply pins
# Metal5 runs along the rails and cannot take vias from them, so the rails reach TopMetal1 through stacks under each strap
define_pdn_grid -name core_grid -voltage_domains CORE -pins $pin_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps across the core, midway between rails so that the stacks pass them
# a grid of their own, because one grid with both parallel layers fails its channel check
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $memories
add_pdn_stripe -grid memory_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
