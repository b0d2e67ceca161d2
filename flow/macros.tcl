set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc memory_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc memory_origin {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

# places a memory with its lower left corner on the site grid, rounded up unless that leaves the core
proc place_memory {name x y orientation} {
  global core_left core_bottom core_right core_top macro_halo
  lassign [memory_size $name] width height
  set column [expr {ceil(($x - $core_left) / 0.48 - 1e-6)}]
  if {$core_left + $column * 0.48 + $width > $core_right + 1e-6} { set column [expr {$column - 1}] }
  set row [expr {ceil(($y - $core_bottom) / 3.78 - 1e-6)}]
  if {$core_bottom + $row * 3.78 + $height > $core_top + 1e-6} { set row [expr {$row - 1}] }
  set x [expr {$core_left + $column * 0.48}]
  set y [expr {$core_bottom + $row * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name $name -halo [list $macro_halo $macro_halo]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set banks [memories_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set lists [memories_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set equivalence [memories_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set history [memories_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 4 || [llength $lists] != 2 || [llength $equivalence] != 1 || [llength $history] != 1} {
  error "expected 4 banks, 2 blob lists, 1 equivalence table and 1 history, found $banks $lists $equivalence $history"
}
lassign [memory_size [lindex $banks 0]] bank_width bank_height
lassign [memory_size [lindex $lists 0]] list_width list_height
lassign [memory_size $history] history_width history_height

# south row, pins facing north: banks 0 and 1 from the west corner, equivalence table east of them
set x $core_left
foreach name [list [lindex $banks 0] [lindex $banks 1] $equivalence] {
  place_memory $name $x $core_bottom MX
  set x [expr {[lindex [memory_origin $name] 0] + [lindex [memory_size $name] 0] + $macro_spacing}]
}

# north row, pins facing south: banks 2 and 3 from the west corner, history at the east end
set x $core_left
foreach name [list [lindex $banks 2] [lindex $banks 3]] {
  place_memory $name $x [expr {$core_top - $bank_height}] R0
  set x [expr {[lindex [memory_origin $name] 0] + $bank_width + $macro_spacing}]
}
place_memory $history [expr {$core_right - $history_width}] [expr {$core_top - $history_height}] R0

# blob lists one above the other, pins facing the shared channel: at the core's centre, or where the level shares the
# middle band out among parts (flow/parts.tcl), at the centre of their part or with their halo on its east border
set x [expr {($core_left + $core_right - $list_width) / 2}]
if {[llength $floorplan_parts]} {
  source flow/parts.tcl
  lassign [dict get $part_spans $list_part] part_left part_right
  if {$list_part_side eq "east"} {
    set x [expr {$part_right - $macro_halo - $list_width}]
  } else {
    set x [expr {($part_left + $part_right - $list_width) / 2}]
  }
}
set middle [expr {($core_bottom + $core_top) / 2}]
place_memory [lindex $lists 0] $x [expr {$middle - $list_channel / 2 - $list_height}] MX
place_memory [lindex $lists 1] $x [expr {$middle + $list_channel / 2}] R0

# no rows under the memories and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
