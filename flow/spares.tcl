# spare cells for a metal-only revision: groups of fixed cells on a regular grid over the standard-cell area,
# placed after the first global placement and before the scan chains are stitched, so that their flops join the chains
# and timing-driven placement works around them (doc/floorplan.rst, "Spare cells")
#
# every spare is named spare_GROUP_TYPE_N: GROUP is tNN for a group over the tracker region, gNN for one elsewhere and
# loop for the association loop's spares; TYPE is one of the keys of spare_masters, or tie for a group's tie cells
# gate inputs are tied low by the group's own tie cells and outputs are left open; gates are dont_touch, so that repair
# neither removes nor uses them; flops are left free for the tree builder, clocked by clk_core, reset by the core reset,
# with D tied, and the chain stitch takes them by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# the tracker region: the box of the tracker's registers as globally placed, widened by a margin
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $spare_region_registers [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] < 100} {
  error "spares: [llength $xs] registers match $spare_region_registers, too few to place the tracker region"
}
# the quantiles leave out the few registers that placement pulls toward other units
proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set margin [dbu $spare_region_margin]
set region [list [expr {[quantile $xs $spare_region_quantile] - $margin}] [expr {[quantile $ys $spare_region_quantile] - $margin}] \
                 [expr {[quantile $xs [expr {1 - $spare_region_quantile}]] + $margin}] [expr {[quantile $ys [expr {1 - $spare_region_quantile}]] + $margin}]]
puts [format "spares: tracker region %.1f %.1f %.1f %.1f um, from %d registers" {*}[lmap v $region {um $v}] [llength $xs]]

# keep-outs: memories with their halos, the blob-list channel between the two lists, and the pin corridors along the core's edges
set keepouts {}
set lists {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} { lappend lists $box }
}
if {[llength $lists] != 2} { error "spares: [llength $lists] blob lists found, expected 2" }
lassign $lists a b
lappend keepouts [list [expr {min([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                       [expr {max([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
set channel_keepout [lindex $keepouts end]
set edge [dbu $spare_edge_clearance]
set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc inside {box outer} {
  expr {[lindex $box 0] >= [lindex $outer 0] && [lindex $box 1] >= [lindex $outer 1] && [lindex $box 2] <= [lindex $outer 2] && [lindex $box 3] <= [lindex $outer 3]}
}
# the row whose sites cover x0 to x1 at height y, or NULL
proc row_at {y x0 x1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
  }
  return NULL
}

# a group's cells, in order: the gates of its content, its flops and diodes; a key with a list rotates over the groups
proc group_cells {content index} {
  set cells {}
  foreach {type count} $content {
    if {[llength $type] > 1} { set type [lindex $type [expr {$index % [llength $type]}]] }
    if {[string match {*/*} $count]} {
      lassign [split $count /] count every
      if {$index % $every} continue
    }
    for {set n 0} {$n < $count} {incr n} { lappend cells $type }
  }
  return $cells
}
proc width_of {type} { [$::db findMaster [dict get $::spare_masters $type]] getWidth }
proc inputs_of {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ni {CLK RESET_B SCE SCD}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# nets that a spare flop takes: the core clock's root, the core reset and scan enable; the core reset is the reset net
# of most registers, leaving out the tie cells that hold the reset pins of registers without one
set clock_net [[$block findBTerm clk_core] getNet]
set resets [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$reset getNet] eq "NULL"} continue
  set driver [[$reset getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict incr resets [[$reset getNet] getName]
}
set reset_net ""
set most 0
dict for {name count} $resets {
  if {$count > $most} { set most $count; set reset_net $name }
}
if {$reset_net eq ""} { error "spares: no reset net found on the registers" }
set reset_net [$block findNet $reset_net]
set reset_driver [[$reset_net getFirstOutput] getInst]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "spares: flops on [$clock_net getName], reset [$reset_net getName] from [$reset_driver getName] ($most registers), scan enable [$scan_enable getName]"

# a group's tie cells follow its spares; each drives at most spare_tie_fanout pins, so that no tie net breaks the fanout limit
set tie_master [$db findMaster $tie_low_cell]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
proc tied_pins {types} {
  set pins 0
  foreach type $types {
    if {$type ne "diode"} { incr pins [llength [inputs_of [$::db findMaster [dict get $::spare_masters $type]]]] }
  }
  return $pins
}

# the cells in rows from the group's corner, each row at most spare_group_width wide
proc layout_group {types x y} {
  set places {}
  set cursor $x
  set row_y $y
  set limit [expr {$x + [dbu $::spare_group_width]}]
  foreach type $types {
    set width [expr {$type eq "tie" ? [$::tie_master getWidth] : [width_of $type]}]
    if {$cursor > $x && $cursor + $width > $limit} {
      set cursor $x
      set row_y [expr {$row_y + $::row_height}]
    }
    lappend places [list $type $cursor $row_y $width]
    set cursor [expr {$cursor + $width}]
  }
  return $places
}
# every cell on a row, inside the core's inner box, clear of the keep-outs and of the groups already made
proc fits {places} {
  foreach place $places {
    lassign $place type x y width
    set box [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
    if {![inside $box $::inner]} { return 0 }
    foreach keepout [concat $::keepouts $::occupied] {
      if {[overlaps $box $keepout]} { return 0 }
    }
    if {[row_at $y [lindex $box 0] [lindex $box 2]] eq "NULL"} { return 0 }
  }
  return 1
}

set counts [dict create]
set numbers [dict create]
set occupied {}
set spare_insts {}
proc next_name {group type} {
  set key $group/$type
  dict incr ::numbers $key 0
  set name spare_${group}_${type}_[dict get $::numbers $key]
  dict incr ::numbers $key
  return $name
}
# makes a group of spares at x y, or returns 0 where it does not fit; a group given a box must lie inside it whole
proc make_group {group types x y {within {}}} {
  set ties [expr {int(ceil([tied_pins $types] / double($::spare_tie_fanout)))}]
  set places [layout_group [concat $types [lrepeat $ties tie]] $x $y]
  if {![fits $places]} { return 0 }
  if {$within ne ""} {
    foreach place $places {
      lassign $place type px py width
      if {![inside [list $px $py [expr {$px + $width}] [expr {$py + $::row_height}]] $within]} { return 0 }
    }
  }
  set tie_nets {}
  set tie_uses {}
  set held {}
  foreach place $places {
    lassign $place type px py width
    set name [next_name $group $type]
    set master [expr {$type eq "tie" ? $::tie_master : [$::db findMaster [dict get $::spare_masters $type]]}]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [[row_at $py $px [expr {$px + $width}]] getOrient]
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    lappend ::occupied [list $px $py [expr {$px + $width}] [expr {$py + $::row_height}]]
    if {$type eq "tie"} {
      set net [odb::dbNet_create $::block ${name}_lo]
      [$inst findITerm $::tie_pin] connect $net
      lappend tie_nets $net
      lappend held $inst
      continue
    }
    dict incr ::counts $type
    lappend ::spare_insts $inst
    if {$type ne "flop"} { lappend held $inst }
    if {$type eq "diode"} continue
    foreach pin [inputs_of $master] {
      lappend tie_uses [$inst findITerm $pin]
    }
    if {$type eq "flop"} {
      [$inst findITerm CLK] connect $::clock_net
      [$inst findITerm RESET_B] connect $::reset_net
      [$inst findITerm SCE] connect $::scan_enable
    }
  }
  # tied pins shared out over the group's tie cells in turn
  set index 0
  foreach iterm $tie_uses {
    $iterm connect [lindex $tie_nets [expr {$index % [llength $tie_nets]}]]
    incr index
  }
  # gates, diodes, tie cells and tie nets dont_touch, so that repair neither removes nor uses them
  foreach inst $held { $inst setDoNotTouch 1 }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  return 1
}

# snaps a point to the site grid and the rows
proc snap {x y} {
  set x0 [$::core xMin]
  set y0 [$::core yMin]
  list [expr {$x0 + int(($x - $x0) / $::site_width) * $::site_width}] [expr {$y0 + int(($y - $y0) / $::row_height) * $::row_height}]
}

# the nets of each loop role come from the lookup on this netlist against the revision's (scripts/loop_nets.py)
source $build_dir/loop_nets.tcl

# loop spares beside the drivers of the association loop's nets that the revision gates; they are placed once
# timing-driven placement has put those drivers where they stay, since after the first placement the drivers moved
# up to 53 um away from groups made beside them
proc place_loop_spares {} {
  global block spare_loop_spares spare_loop_nets spare_loop_distance row_height site_width build_dir
  foreach {role types} $spare_loop_spares {
    if {![dict exists $spare_loop_nets $role]} { error "spares: no loop net of the role $role in $build_dir/loop_nets.tcl" }
    set net_name [dict get $spare_loop_nets $role]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "spares: the loop net $net_name ($role) is not in the netlist" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "spares: the loop net $net_name ($role) has no driver" }
    lassign [[$driver getInst] getLocation] dx dy
    # the nearest place to the driver where the spares fit, within spare_loop_distance
    set candidates {}
    set reach [dbu $spare_loop_distance]
    for {set oy [expr {-$reach}]} {$oy <= $reach} {incr oy $row_height} {
      for {set ox [expr {-$reach}]} {$ox <= $reach} {incr ox [expr {4 * $site_width}]} {
        lappend candidates [list [expr {hypot($ox, $oy)}] $ox $oy]
      }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate d ox oy
      lassign [snap [expr {$dx + $ox}] [expr {$dy + $oy}]] px py
      if {[make_group loop $types $px $py]} {
        set placed 1
        puts [format "spares: loop spares %s beside %s, the driver of %s (%s), %.1f um away" $types [[$driver getInst] getName] $net_name $role [um $d]]
        break
      }
    }
    if {!$placed} { error "spares: no room for loop spares within $spare_loop_distance um of the driver of $net_name ($role)" }
  }
}


# the grids: logic-rich groups over the tracker region on a pitch of their own, lighter groups elsewhere, each at a point
# where its cells fit clear of the keep-outs and of the groups already made
set tracker_groups 0
set other_groups 0
set skipped 0
lassign [lmap v $spare_tracker_pitch {dbu $v}] pitch_x pitch_y
set inset [dbu $spare_region_inset]
for {set gy [expr {[lindex $region 1] + $inset}]} {$gy < [lindex $region 3]} {incr gy $pitch_y} {
  for {set gx [expr {[lindex $region 0] + $inset}]} {$gx < [lindex $region 2]} {incr gx $pitch_x} {
    lassign [snap $gx $gy] px py
    if {[make_group [format t%02d $tracker_groups] [group_cells $spare_tracker_group $tracker_groups] $px $py $region]} {
      incr tracker_groups
    } else {
      incr skipped
    }
  }
}
lassign [lmap v $spare_pitch {dbu $v}] pitch_x pitch_y
for {set gy [expr {[$core yMin] + $pitch_y / 2}]} {$gy < [$core yMax]} {incr gy $pitch_y} {
  for {set gx [expr {[$core xMin] + $pitch_x / 2}]} {$gx < [$core xMax]} {incr gx $pitch_x} {
    lassign [snap $gx $gy] px py
    if {[inside [list $px $py [expr {$px + 1}] [expr {$py + 1}]] $region]} continue
    if {[make_group [format g%02d $other_groups] [group_cells $spare_other_group $other_groups] $px $py]} {
      incr other_groups
    } else {
      incr skipped
    }
  }
}
puts "spares: $tracker_groups groups over the tracker region, $other_groups elsewhere, $skipped grid points in a keep-out"

# tap spares beside registers whose inputs a change is likely to read, placed once timing-driven placement has put
# those registers where they stay: a base net of little slack then feeds the change's distant loads through one of
# them, and the change's first gates stand beside the net's driver
proc place_tap_spares {} {
  global block spare_tap_spares spare_tap_distance spare_tap_width spare_group_width row_height site_width
  set group_width $spare_group_width
  set spare_group_width $spare_tap_width
  foreach {patterns types} $spare_tap_spares {
    set xs {}
    set ys {}
    set anchors "registers of"
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set anchor $inst
          # where the level anchors the cluster at the drivers of these registers' D inputs, the cells that drive them
          if {[info exists ::spare_tap_anchor] && $::spare_tap_anchor eq "drivers"} {
            set anchors "drivers of the D inputs of the registers"
            set net [[$inst findITerm D] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} break
            set anchor [$driver getInst]
          }
          lassign [$anchor getLocation] x y
          lappend xs $x
          lappend ys $y
          break
        }
      }
    }
    if {[llength $xs] == 0} { error "spares: no register matches $patterns" }
    # where the registers stand on both sides of a memory their centre can lie inside its keep-out, so the places are
    # ranked by their summed distance to the registers, within reach of any of them
    set reach [dbu $spare_tap_distance]
    set step [expr {4 * $site_width}]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    set candidates {}
    for {set py $y0} {$py <= $y1} {incr py $row_height} {
      for {set px $x0} {$px <= $x1} {incr px $step} {
        set total 0.0
        set nearest Inf
        foreach x $xs y $ys {
          set d [expr {hypot($px - $x, $py - $y)}]
          set total [expr {$total + $d}]
          if {$d < $nearest} { set nearest $d }
        }
        if {$nearest <= $reach} { lappend candidates [list $total $nearest $px $py] }
      }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate total nearest cx cy
      lassign [snap $cx $cy] px py
      if {[make_group tap [group_cells $types 0] $px $py]} {
        set placed 1
        puts [format "spares: tap spares %s beside %d %s %s, %.1f um from the nearest, %.1f um from them on average" \
          $types [llength $xs] $anchors $patterns [um $nearest] [expr {[um $total] / [llength $xs]}]]
        break
      }
    }
    if {!$placed} { error "spares: no room for tap spares within $spare_tap_distance um of $patterns" }
  }
  set spare_group_width $group_width
}

# driver spares, where the level lists them: beside the driver of each matching register's D input, the cells given, within
# spare_loop_distance; a base net of little slack that the change reads there then finds an isolating buffer by its driver;
# they may stand in the channel between the blob lists, where such drivers stand, clear of the memories' halos
proc place_driver_spares {} {
  global block spare_tap_driver_spares spare_loop_distance row_height site_width
  set held $::keepouts
  set ::keepouts [lsearch -all -inline -not -exact $::keepouts $::channel_keepout]
  foreach {patterns types} $spare_tap_driver_spares {
    set drivers {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
      foreach pattern $patterns {
        if {![string match $pattern [$inst getName]]} continue
        set net [[$inst findITerm D] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL" && [[$driver getInst] getName] ni $drivers} {
          lappend drivers [[$driver getInst] getName]
        }
        break
      }
    }
    if {[llength $drivers] == 0} { error "spares: no gate drives the D input of a register of $patterns" }
    set reach [dbu $spare_loop_distance]
    set candidates {}
    for {set oy [expr {-$reach}]} {$oy <= $reach} {incr oy $row_height} {
      for {set ox [expr {-$reach}]} {$ox <= $reach} {incr ox [expr {4 * $site_width}]} {
        lappend candidates [list [expr {hypot($ox, $oy)}] $ox $oy]
      }
    }
    set candidates [lsort -real -index 0 $candidates]
    set farthest 0.0
    foreach name [lsort $drivers] {
      lassign [[$block findInst $name] getLocation] dx dy
      # the first placement may leave a driver over a memory or its halo, which legalisation moves it out of:
      # the search then starts from the nearest point outside that keep-out
      foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$dx < $x0 || $dx > $x1 || $dy < $y0 || $dy > $y1} continue
        set way [lsort -integer -index 0 [list [list [expr {$dx - $x0}] [expr {$x0 - 4 * $site_width}] $dy] \
                                                [list [expr {$x1 - $dx}] $x1 $dy] \
                                                [list [expr {$dy - $y0}] $dx [expr {$y0 - $row_height}]] \
                                                [list [expr {$y1 - $dy}] $dx $y1]]]
        lassign [lindex $way 0] shift dx dy
        puts [format "spares: driver %s stands inside a keep-out in the first placement, searched from %.1f %.1f um" $name [um $dx] [um $dy]]
        break
      }
      set placed 0
      foreach candidate $candidates {
        lassign $candidate d ox oy
        lassign [snap [expr {$dx + $ox}] [expr {$dy + $oy}]] px py
        if {[make_group tapd [group_cells $types 0] $px $py]} {
          set placed 1
          set farthest [expr {max($farthest, $d)}]
          break
        }
      }
      if {!$placed} { error "spares: no room for driver spares within $spare_loop_distance um of $name" }
    }
    puts [format "spares: driver spares %s beside each of %d drivers of the D inputs of %s, at most %.1f um away" \
      $types [llength $drivers] $patterns [um $farthest]]
  }
  set ::keepouts $held
}

# counts, supply pins and the list of spares, which the revision's patch and the spare checks read
proc finish_spares {} {
  global block build_dir counts spare_insts region spare_max_cells
  set total 0
  foreach type [lsort [dict keys $counts]] {
    puts "spares: [dict get $counts $type] $type"
    incr total [dict get $counts $type]
  }
  set ties 0
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} { incr ties }
  }
  puts "spares: $total spare cells and $ties tie cells"
  if {$total > $spare_max_cells} { error "spares: $total spare cells, over $spare_max_cells" }
  global_connect

  set listing [open $build_dir/spares.tsv w]
  puts $listing [format "# tracker region %.2f %.2f %.2f %.2f um" {*}[lmap v $region {um $v}]]
  puts $listing "name\ttype\tmaster\tgroup\tregion\tx_um\ty_um"
  foreach inst $spare_insts {
    regexp {^spare_([a-z]+[0-9]*)_([a-z0-9]+)_[0-9]+$} [$inst getName] - group type
    lassign [$inst getLocation] x y
    set where [expr {[inside [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $region] ? "tracker" : "other"}]
    puts $listing [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" [$inst getName] $type [[$inst getMaster] getName] $group $where [um $x] [um $y]]
  }
  close $listing
}

# the grid's spares are in place before the chains are stitched; the loop and tap spares follow placement
global_connect
