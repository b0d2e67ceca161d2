source flow/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $build_dir/$stage.odb
read_sdc $sdc_file
source flow/rc.tcl
source flow/loop.tcl
set block [ord::get_db_block]

# one line per finding, judged against the pending list by scripts/check_items.py
proc item {key good text} {
  puts "ITEM [expr {$good ? "PASS" : "FAIL"}] $key $text"
}

# every endpoint constrained, every clock and port delay in place
with_output_to_variable text {check_setup -verbose}
if {[string trim $text] ne ""} { puts $text }
item constraints_complete [expr {[string trim $text] eq ""}] "check_setup reports no unconstrained or unclocked object"

# legal placement
set legal [expr {![catch {check_placement -verbose} message]}]
item placement_legal $legal [expr {$legal ? "check_placement is clean" : "check_placement: $message"}]

# memories: placed, inside the core, on the manufacturing grid, apart from each other by the spacing
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set spacing [expr {round($macro_spacing * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set memories_found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  item memory_fixed $fixed "$name is [$inst getPlacementStatus]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  item memory_inside $inside "$name [expr {$inside ? "lies inside" : "leaves"}] the core"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  item memory_grid $on_grid "$name [expr {$on_grid ? "is on" : "is off"}] the manufacturing grid"
  foreach other $memories_found {
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    item memory_spacing [expr {max($gap_x, $gap_y) >= $spacing}] "$name and [$other getName] [format %.2f [expr {max($gap_x, $gap_y) / double([$block getDbUnitsPerMicron])}]] um apart, at least $macro_spacing"
  }
  lappend memories_found $inst
}
item memory_count [expr {[llength $memories_found] == 8}] "[llength $memories_found] memories placed, target 8"

# supplies: every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
item supply_pins [expr {$unconnected == 0}] "$unconnected supply pins on no net"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  item supply_grid_$net $connected [expr {$connected ? "check_power_grid finds $net connected" : "check_power_grid $net: $message"}]
}

# signals stay on Metal1 to Metal5
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} { incr high_pins }
    }
  }
}
item port_layers [expr {$high_pins == 0}] "$high_pins signal port shapes above Metal5"

# association loop within half the period
estimate_parasitics -placement
set loop_slack [report_loop check]
item association_loop [expr {$loop_slack >= 0}] "slack [format %.3f $loop_slack] ns against the [format %.3f [expr {$core_period / 2.0}]] ns bound"
