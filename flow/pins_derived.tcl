# signal pins of a level on another outline, derived from the released pins (pin_source, place_pin lines written by
# scripts/freeze_pins.py) on the released outline (pin_source_die, pin_source_core): every pin keeps its edge, layer,
# size and its order along the edge, and moves with the anchor of its group on the new floorplan
#   west, s_axis_*: the die's middle; west, scan_*: the top of the south memory row's halo
#   east, m_axis_*: the die's middle
#   north, ahb_*, clk_fabric, rst_fabric_n: the gap between the north row's banks and the history, inside the halos;
#     where the released span is wider than that gap it is scaled into it, each pin kept a track from the last
#   south, clk_core, rst_core_n: the channel between bank 1 and the equivalence table
# a place is rounded to the pin layer's track (0.48 um in x, 0.42 um in y)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set new_die_width [expr {[$die xMax] / double($dbu)}]
set new_die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set new_core_left [expr {[$core xMin] / double($dbu)}]
set new_core_bottom [expr {[$core yMin] / double($dbu)}]
lassign $pin_source_die old_die_width old_die_height
lassign $pin_source_core old_core_width old_core_height
set old_core_left [expr {($old_die_width - $old_core_width) / 2}]
set old_core_bottom [expr {($old_die_height - $old_core_height) / 2}]

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# memory outlines along one edge of the core, as {left right master}
proc derived_memory_spans {edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set reach [expr {round($::macro_halo * $dbu)}]
    if {($edge eq "top" && [$box yMax] > [$core yMax] - $reach) || ($edge eq "bottom" && [$box yMin] < [$core yMin] + $reach)} {
      lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [[$inst getMaster] getName]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# the released pins by edge
set released {}
set source [open $pin_source]
foreach line [split [read $source] "\n"] {
  if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line -> name layer x y size_x size_y]} {
    continue
  }
  set edge [expr {$x < 1.0 ? "west" : $x > $old_die_width - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $old_die_height - 1.0 ? "north" : "inside"}]
  if {$edge eq "inside"} {
    error "pins_derived: released pin $name at ($x, $y) lies on no edge of the released die"
  }
  lappend released [list $name $layer $x $y $size_x $size_y $edge]
}
close $source
if {[llength $released] == 0} {
  error "pins_derived: no place_pin line read from $pin_source"
}

# anchors
set bank_height [lindex [memory_size [lindex $banks 0]] 1]
set shift_middle [on_track [expr {$new_die_height / 2 - $old_die_height / 2}] 0.42]
set shift_scan [on_track [expr {$new_core_bottom - $old_core_bottom}] 0.42]
set shift_south [on_track [expr {$new_core_left - $old_core_left}] 0.48]
set north [derived_memory_spans top]
set history_span [lsearch -inline -index 2 $north RM_IHPSG13_1P_512x32_c2_bm_bist]
set gap_right [expr {[lindex $history_span 0] - $macro_halo}]
set gap_left 0
foreach span $north {
  if {[lindex $span 1] < [lindex $history_span 0]} {
    set gap_left [expr {max($gap_left, [lindex $span 1] + $macro_halo)}]
  }
}
set north_pins [lsort -real -index 2 [lsearch -all -inline -index 6 $released north]]
set old_left [lindex $north_pins 0 2]
set old_right [lindex $north_pins end 2]
set room [expr {$gap_right - $gap_left - 0.96}]
set needed [expr {0.48 * ([llength $north_pins] - 1)}]
if {$needed > $room} {
  error "pins_derived: [llength $north_pins] north pins need $needed um, the gap west of the history has $room um"
}
set scale [expr {$old_right - $old_left > $room ? $room / ($old_right - $old_left) : 1.0}]
set start [expr {$scale < 1.0 ? $gap_left + 0.48 : min($old_left, $gap_right - 0.48 - ($old_right - $old_left))}]
set start [expr {max($start, $gap_left + 0.48)}]

# north: scaled in order, each at least a track past the last; where the pushes run past the gap, scaled again tighter
proc north_places {pins start old_left scale} {
  set places {}
  set last -1e9
  foreach pin $pins {
    set x [on_track [expr {$start + ([lindex $pin 2] - $old_left) * $scale}] 0.48]
    set x [expr {max($x, $last + 0.48)}]
    lappend places $x
    set last $x
  }
  return $places
}
set north_x [north_places $north_pins $start $old_left $scale]
while {[lindex $north_x end] > $gap_right - 0.48 + 1e-6} {
  set scale [expr {$scale * 0.98}]
  set north_x [north_places $north_pins $start $old_left $scale]
}
set north_place {}
foreach pin $north_pins x $north_x {
  dict set north_place [lindex $pin 0] $x
}

set moved 0
foreach pin $released {
  lassign $pin name layer x y size_x size_y edge
  switch $edge {
    west {
      set y [expr {$y + ([string match scan_* $name] ? $shift_scan : $shift_middle)}]
    }
    east {
      set x [expr {$new_die_width - ($old_die_width - $x)}]
      set y [expr {$y + $shift_middle}]
    }
    north {
      set x [dict get $north_place $name]
      set y [expr {$new_die_height - ($old_die_height - $y)}]
    }
    south {
      set x [expr {$x + $shift_south}]
    }
  }
  place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] [format %.2f $y]] -pin_size [list $size_x $size_y] -placed_status
  incr moved
}
puts "pins_derived: $moved signal pins from $pin_source; west and east by [format %.2f $shift_middle] um (scan by [format %.2f $shift_scan]), south by [format %.2f $shift_south], north [llength $north_pins] pins from [format %.2f $old_left]-[format %.2f $old_right] into [format %.2f [lindex $north_x 0]]-[format %.2f [lindex $north_x end]] um (scale [format %.3f $scale]) in the gap [format %.2f $gap_left]-[format %.2f $gap_right]"
