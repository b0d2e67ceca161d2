source flow/load.tcl
source flow/eco/settings.tcl
read_db $build_dir/base.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every cell with its master, place and orientation, to show at the end that none was added, removed or moved
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $places
}
set base_places [cell_places]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch, written by scripts/eco_patch.py: connections alone, on spares and base cells
source flow/eco/spare_edits.tcl
source $build_dir/patch/edits.tcl
puts "eco: [llength $eco_cells] spares rewired, [llength $eco_nets] nets touched"

# timing on the patch before routing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_loop eco_place

# the touched nets lose their wires and are routed again; antennas are cured by metal bridges alone, since a
# repeater or diode would be a new cell
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  return $count
}
puts "eco: [destroy_wires $eco_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
detailed_route -bridge_antennas -output_drc $build_dir/route_drc.rpt -verbose 1

# nearest free spare of a type to a point, or NULL
proc free_spare {type x y} {
  set best NULL
  set best_distance 0
  dict for {name entry} $::spares {
    if {[lindex $entry 0] ne $type} continue
    if {![spare_free $name]} continue
    set inst [$::block findInst $name]
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
proc centre_of {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

# antennas left after the bridges: each violating net takes a free spare diode of the nearest group, then routes again
set diodes {}
for {set round 0} {$round < 3} {incr round} {
  set total [check_antennas -report_file $build_dir/eco_antennas_$round.rpt]
  if {$total == 0} break
  set violating {}
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[check_antennas -net $name] > 0} { lappend violating $net }
  }
  if {$violating eq {}} {
    error "eco: $total antenna violations, none on a touched net"
  }
  global_route -start_incremental
  foreach net $violating {
    set diode [free_spare diode {*}[centre_of $net]]
    if {$diode eq "NULL"} { error "eco: no free spare diode for [$net getName]" }
    with_pin $diode $net { [$diode findITerm A] connect $net }
    lappend diodes [$diode getName]
    puts "eco: antenna on [$net getName] takes spare diode [$diode getName]"
  }
  destroy_wires [lmap net $violating { $net getName }]
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $build_dir/route_drc.rpt -verbose 1
}
set left [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: [llength $diodes] spare diodes used, $left antenna violations left"

# reports on extracted wires
proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
extract

# hold at the fast corner on the touched paths is mended only by a free spare buffer in front of the load
set touched_pins [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { dict set touched_pins [$iterm getName] $name }
  }
}
set hold_buffers {}
set late {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path pin]]
  foreach pin [[$path path] pins] {
    if {[dict exists $touched_pins [get_full_name $pin]]} {
      lappend late $endpoint
      break
    }
  }
}
if {$late ne {}} {
  global_route -start_incremental
  set rerouted {}
  foreach endpoint $late {
    set iterm [$block findITerm $endpoint]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set buffer [free_spare buf $x $y]
    if {$buffer eq "NULL"} { error "eco: no free spare buffer for hold at $endpoint" }
    set name eco_hold_net[llength $hold_buffers]
    set fed [odb::dbNet_create $block $name]
    with_pin $inst $net { $iterm disconnect }
    with_pin $inst $fed { $iterm connect $fed }
    with_pin $buffer [[$buffer findITerm A] getNet] { [$buffer findITerm A] disconnect }
    with_pin $buffer $net { [$buffer findITerm A] connect $net }
    with_pin $buffer $fed { [$buffer findITerm X] connect $fed }
    lappend hold_buffers [$buffer getName]
    lappend rerouted [$net getName] $name
    puts "eco: hold at $endpoint mended by spare buffer [$buffer getName]"
  }
  destroy_wires $rerouted
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $build_dir/route_drc.rpt -verbose 1
  extract
}
puts "eco: [llength $hold_buffers] spare buffers used for hold, [llength $late] touched endpoints under zero hold slack"

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop eco_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_drv.rpt

# the near-wall comparison: paths into the flag's spare flop
set flag_spare [lindex [dict filter $eco_flops key {u_tracker.blob_near_wall*}] 1]
set path [lindex [find_timing_paths -path_delay max -to [get_pins $flag_spare/D]] 0]
puts [format "eco: comparison into %s D, setup slack %.3f ns" $flag_spare [sta::time_sta_ui [$path slack]]]

# spare diodes and hold buffers join the list of spares used
set used [open $build_dir/patch/spares_used.tsv a]
foreach name $diodes {
  lassign [dict get $spares $name] type group region
  puts $used "$name\t$type\tdiode\t$group\t$region"
}
foreach name $hold_buffers {
  lassign [dict get $spares $name] type group region
  puts $used "$name\t$type\thold\t$group\t$region"
}
close $used

# a metal-only change: the same cells in the same places
if {[cell_places] ne $base_places} {
  error "eco: cells were added, removed or moved"
}
puts "eco: [llength $base_places] cells, each the same and in the same place as in the base"

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
