source flow/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set readback_dir $::env(READBACK_DIR)
set side $::env(READBACK_SIDE)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

# flat: the routed block as its timing model was written; model: the abstract and the model under a wrapper of the same ports
if {$side eq "flat"} {
  set memory_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
  foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
  }
  read_db $::env(HANDOFF_LAYOUT)
  read_spef $::env(HANDOFF_DIR)/ptk_$corner.spef
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(READBACK_LEF)
  read_liberty $::env(READBACK_LIBERTY)
  read_verilog $readback_dir/ptk_wrapper.v
  link_design ptk_wrapper
}

# the port budgets count from the clock's edge at the port on both sides, because the wrapper holds none of the
# block's registers whose mean arrival the committed constraints refer to
set clock_tree_built 0
read_sdc $readback_dir/$side.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# worst slack of each port, data edge, clock and clock edge, setup and hold
proc port_paths {output label} {
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  set count 0
  foreach direction {input output} {
    foreach port [get_ports -filter "direction == $direction" *] {
      if {[get_name $port] in $clock_names} continue
      foreach delay {max min} {
        foreach edge {rise fall} {
          foreach clock [all_clocks] {
            foreach clock_edge {rise fall} {
              if {$direction eq "input"} {
                set ends [find_timing_paths -${edge}_from $port -${clock_edge}_to $clock -path_delay $delay -group_path_count 1]
              } else {
                set ends [find_timing_paths -${clock_edge}_from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
              }
              set worst {}
              foreach end $ends {
                if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
                  set worst $end
                }
              }
              if {$worst ne {}} {
                puts $output [format "%s %s %s %s %s %s %s %.6f %s %s" $label $delay $direction [get_name $port] $edge \
                  [get_name $clock] $clock_edge [get_property $worst slack] \
                  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
                incr count
              }
            }
          }
        }
      }
    }
  }
  puts "port paths ($label): $count"
}

set output [open $::env(READBACK_PATHS) w]
port_paths $output path

# the clock's arrival at the model's clock pins is the wrapper's own driver
if {$side eq "model"} {
  foreach clock [all_clocks] {
    set pin [get_pins u_ptk/[get_name $clock]]
    puts $output "clock_pin [get_name $clock] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }

  # the same with the block taken out of the cell derate, to show what the model's nominal clock-to-output arcs then lose
  set_timing_derate -early 1.0 -cell_delay [get_cells u_ptk]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_ptk]
  port_paths $output excluded
}
close $output
