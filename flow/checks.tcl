source flow/load.tcl
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# every endpoint constrained, every clock and port delay in place
with_output_to_variable text {check_setup -verbose}
if {[string trim $text] ne ""} {
  puts $text
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# memories: placed, inside the core, on the manufacturing grid, apart from each other by the spacing
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set spacing [expr {round($macro_spacing * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set memories_found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "memory [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memory [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "memory [$inst getName] is off the manufacturing grid"
  }
  foreach other $memories_found {
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < $spacing} {
      lappend failures "memories [$inst getName] and [$other getName] are closer than $macro_spacing um"
    }
  }
  lappend memories_found $inst
}
if {[llength $memories_found] != 8} {
  lappend failures "[llength $memories_found] memories placed, not 8"
}

# supplies: every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# signals stay on Metal1 to Metal5
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        lappend failures "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "[llength $failures] checks of the placed design failed"
}
puts "PASS checks of the placed design"
