# worst slack of each path class on a sign-off run's routed netlist and parasitics, with its SDC
# CLASSES_RUN: the run's folder; CLASSES_SDC: the level's func SDC; CLASSES_CORNER: the corner; CLASSES_OUT: the table
set run $::env(CLASSES_RUN)
set corner $::env(CLASSES_CORNER)
set sta_script [open $run/timing/func/$corner/sta.tcl]
set libraries {}
while {[gets $sta_script line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> value]} { set libraries [subst $value] }
}
close $sta_script
if {$libraries eq {}} { error "path_classes: no Liberty list in $run/timing/func/$corner/sta.tcl" }

foreach library $libraries { read_liberty $library }
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]

set memories [get_cells -hierarchical *u_macro]
set memory_clocks [get_pins -of_objects $memories -filter "direction == input" *_CLK]
set memory_inputs {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {![string match *CLK [get_full_name $pin]]} { lappend memory_inputs $pin }
}
set bank_clocks [get_pins u_background.g_bank*.u_bank.u_macro/A_CLK]
set history_clocks [get_pins -of_objects [get_cells u_history.*u_macro] *_CLK]

# name, path side, -from objects, -to objects
set classes [list \
  [list bank_read max $bank_clocks [get_pins u_background.g_bank*.captured_word*/D]] \
  [list history_read max $history_clocks [get_pins u_history.read_capture*/D]] \
  [list a3_matrix max [get_pins u_tracker.distance*/CLK] [get_pins u_tracker.load_slot*/D]] \
  [list labeler_to_tracker max [get_pins u_labeler.read_select_2*/CLK] [get_pins u_tracker.pre*/D]] \
  [list association_loop max [get_pins {u_tracker.claimed*/CLK u_tracker.valid*/CLK}] [get_pins {u_tracker.claimed*/D u_tracker.valid*/D}]] \
  [list memory_inputs max {} $memory_inputs] \
  [list core_reset_release max [get_pins u_reset_core.stage2*/CLK] {}] \
  [list pixel_inputs max [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}] {}] \
  [list pixel_ready max {} [get_ports s_axis_tready]] \
  [list track_ready max [get_ports m_axis_tready] {}] \
  [list track_outputs max {} [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
  [list all_setup max {} {}] \
  [list memory_inputs_hold min {} $memory_inputs] \
  [list memory_outputs_hold min $memory_clocks {}] \
  [list all_hold min {} {}]]

set table [open $::env(CLASSES_OUT) w]
foreach class $classes {
  lassign $class name side from to
  set arguments [list -path_delay $side -sort_by_slack]
  if {$from ne {}} { lappend arguments -from $from }
  if {$to ne {}} { lappend arguments -to $to }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} { error "path_classes: class $name has no path" }
  set line [format "%-22s %-3s %8.3f  %s -> %s" $name $side [sta::time_sta_ui [$path slack]] \
    [get_full_name [sta::get_property $path startpoint]] [get_full_name [$path pin]]]
  puts $table $line
  puts "class: $line"
}
close $table
