set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
  }
  return $found
}

# memory outlines along one edge of the core, as {left right} in microns
proc memory_spans {edge} {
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

# west: pixel stream at mid height, scan just above the south row
set pixel_pins [ports_like {s_axis_*}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $pixel_pins -region left:[expr {$middle - 40}]-[expr {$middle + 40}]
set south_row_top [expr {$core_margin_y + [lindex [memory_size [lindex $banks 0]] 1] + $macro_halo}]
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region left:[expr {$south_row_top + $pin_edge_clearance}]-[expr {$south_row_top + 120}]

# east: track records at mid height
set_io_pin_constraint -pin_names [ports_like {m_axis_*}] -region right:[expr {$middle - 60}]-[expr {$middle + 60}]

# north: AHB-Lite with its clock and reset, in the gap west of the history
set north [memory_spans top]
set history_span [lsearch -inline -index 2 $north RM_IHPSG13_1P_512x32_c2_bm_bist]
set gap_right [expr {[lindex $history_span 0] - $macro_halo}]
set gap_left 0
foreach span $north {
  if {[lindex $span 1] < [lindex $history_span 0]} {
    set gap_left [expr {max($gap_left, [lindex $span 1] + $macro_halo)}]
  }
}
set_io_pin_constraint -pin_names [ports_like {ahb_* clk_fabric rst_fabric_n}] -region top:$gap_left-$gap_right

# south: core clock and reset in the channel east of bank 1
set south [memory_spans bottom]
set channel_left [expr {[lindex $south 1 1]}]
set channel_right [expr {[lindex $south 2 0]}]
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region bottom:$channel_left-$channel_right

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 1 -min_distance_in_tracks
