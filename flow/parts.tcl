# the middle band shared out west to east among the parts of floorplan_parts, each from its area at the placement
# density, sourced by flow/macros.tcl before the blob lists are placed, where a level lists its parts
#   a part's cells: its units' share of the cell area; memories standing in the part add their keep-out (outline and halo), less the rows of the
#   channel between the blob lists
#   a part's width: its area over the placement density and the band's height (core less the two memory rows with
#   their halos); the core's width left over is shared out in the same proportions
# sets part_spans {name {left right} ...} in um and writes it, with each part's figures, to $build_dir/parts.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set twins [dict create {*}$scan_flops]
lassign [memory_size [lindex $lists 0]] list_width list_height
set band [expr {$core_top - $core_bottom - 2 * ($bank_height + $macro_halo)}]

# each unit's share of the cell area from the synthesis that keeps the units (make cells), applied to the cells of
# the flat netlist as they stand here, flops counted as their scan twins
set part_names {}
foreach {part units} $floorplan_parts {
  lappend part_names $part
  dict set part_cells $part 0.0
}
set unit_file $build_dir/cells_by_unit.txt
if {![file exists $unit_file]} {
  error "parts: no $unit_file (make cells writes it)"
}
set unit_area {}
set source [open $unit_file]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 4]] && [lindex $line 0] ne "total"} {
    dict set unit_area [lindex $line 0] [lindex $line 4]
  }
}
close $source
set unit_total 0.0
set unplaced {}
dict for {unit area} $unit_area {
  set unit_total [expr {$unit_total + $area}]
  set found ""
  foreach {part units} $floorplan_parts {
    if {$unit in $units} {
      set found $part
      break
    }
  }
  if {$found eq ""} {
    lappend unplaced $unit
    set found $part_default
  }
  dict set part_cells $found [expr {[dict get $part_cells $found] + $area}]
}
set flat 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {[dict exists $twins $master_name]} {
    set master [$db findMaster [dict get $twins $master_name]]
  }
  set flat [expr {$flat + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach part $part_names {
  dict set part_cells $part [expr {[dict get $part_cells $part] / $unit_total * $flat}]
}
puts "parts: [format %.0f $flat] um2 of cells as scan flops here, shared by the units' [format %.0f $unit_total] um2 in $unit_file"

# the blob lists' column: both outlines with their halos, less the rows of their shared channel
set list_keepout [expr {($list_width + 2 * $macro_halo) * (2 * $list_height + $list_channel + 2 * $macro_halo)
                        - ($list_width + 2 * $macro_halo) * ($list_channel - 2 * $macro_halo)}]

set total 0.0
foreach part $part_names {
  set area [expr {[dict get $part_cells $part] / $placement_density + ($part eq $list_part ? $list_keepout : 0.0)}]
  dict set part_area $part $area
  dict set part_width $part [expr {$area / $band}]
  set total [expr {$total + $area / $band}]
}
set spread [expr {($core_right - $core_left) / $total}]
set part_spans {}
set left $core_left
set report [open $build_dir/parts.tcl w]
puts $report "# written by flow/parts.tcl: the parts of the middle band, west to east, in um"
puts $report "# band height [format %.2f $band] um, placement density $placement_density, core width shared out at [format %.3f $spread] times the parts' widths"
foreach part $part_names {
  set right [expr {$left + [dict get $part_width $part] * $spread}]
  lappend part_spans $part [list [format %.2f $left] [format %.2f $right]]
  puts $report "# $part: cells of [format %.0f [dict get $part_cells $part]] um2 as scan flops[expr {$part eq $list_part ? [format { and the lists' keep-out of %.0f um2} $list_keepout] : {}}], [format %.1f [dict get $part_width $part]] um at the density, [format %.1f [expr {$right - $left}]] um shared out"
  puts "parts: $part [format %.1f $left] to [format %.1f $right] um, [format %.0f [dict get $part_cells $part]] um2 as scan flops, [format %.1f [dict get $part_width $part]] um at the density"
  set left $right
}
puts $report "set part_spans {$part_spans}"
puts $report "set part_units {$floorplan_parts}"
close $report
if {[llength $unplaced]} {
  puts "parts: units of no listed part counted in $part_default: $unplaced"
}
