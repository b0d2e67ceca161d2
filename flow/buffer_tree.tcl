set tree_fanout 8
# a branch longer than this gets repeaters along it, since the far end of a long reset wire held by one driver
# can be flipped by switching neighbours
set tree_reach 400.0

# sinks behind the repeaters that timing-driven placement left on a net, with the parity of the inverters on the way
proc tree_sinks {net parity} {
  global tree_repeaters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [$inst isDoNotTouch]} {
      lappend sinks [list $iterm $parity]
      continue
    }
    lappend tree_repeaters $inst
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    lappend sinks {*}[tree_sinks $output [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
  }
  return $sinks
}

# a port's net after its port buffer, or a reset synchronizer's output after its scan bypass
proc tree_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
  }
  foreach inst [$block getInsts] {
    if {![string match "$name.stage2*" [$inst getName]]} continue
    foreach sink [tree_sinks [[$inst findITerm Q] getNet] 0] {
      set bypass [[lindex $sink 0] getInst]
      if {[$bypass findITerm S] ne "NULL"} {
        return [[$bypass findITerm X] getNet]
      }
    }
  }
  error "tree: $name is neither a port nor a reset synchronizer with a scan bypass"
}

# takes those repeaters out and puts their sinks back on the net
proc tree_flatten {name net} {
  global tree_repeaters
  set tree_repeaters {}
  set sinks [tree_sinks $net 0]
  foreach sink $sinks {
    lassign $sink iterm parity
    if {$parity} {
      error "tree: $name reaches [$iterm getName] through an odd number of inverters"
    }
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $tree_repeaters {
    set output [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "tree: $name, [llength $tree_repeaters] repeaters removed, [llength $sinks] sinks back on [$net getName]"
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# splits {pin x y} entries into groups of at most tree_fanout by halving across the wider side
proc tree_groups {entries} {
  global tree_fanout
  set count [llength $entries]
  set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set split [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  concat [tree_groups [lrange $sorted 0 [expr {$split - 1}]]] [tree_groups [lrange $sorted $split end]]
}

# one buffer per group at the group's centre, level by level, and a last one beside the driver; buffers holds the
# cell of each level from the leaves up, the last one serving every level above
proc buffer_tree {name buffers} {
  global tree_fanout tree_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [tree_net $name]
  tree_flatten $name $net
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [tree_centre [$iterm getInst]]
    } else {
      lappend entries [list [$iterm getName] {*}[tree_centre [$iterm getInst]]]
    }
  }
  set sinks [llength $entries]

  set level 0
  set placed {}
  set branches {}
  while {[llength $entries] > 1} {
    set cell [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
    incr level
    set next {}
    set index 0
    foreach group [tree_groups $entries] {
      if {[llength $entries] <= $tree_fanout} {
        lassign $driver x y
      } else {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap entry $group { lindex $entry 0 }]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_tree${level}_$index -net_name ${name}_tree${level}_$index]
      set inst [$block findInst [get_full_name $buffer]]
      lappend placed $inst
      lappend next [list [[$inst findITerm A] getName] $x $y]
      foreach entry $group {
        lassign $entry pin load_x load_y
        set length [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
        if {$length > $tree_reach} {
          lappend branches [list $pin $x $y $load_x $load_y [expr {int(ceil($length / $tree_reach)) - 1}] $cell]
        }
      }
      incr index
    }
    puts "tree: $name level $level, [llength $next] $cell"
    set entries $next
  }

  # repeaters on long branches, evenly spaced and placed from the load back towards its driver
  set repeaters 0
  foreach branch $branches {
    lassign $branch pin x y load_x load_y count cell
    for {set step $count} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [expr {($x + ($load_x - $x) * $fraction) / $dbu}] [expr {($y + ($load_y - $y) * $fraction) / $dbu}]] \
        -buffer_name ${name}_repeater$repeaters -net_name ${name}_repeater$repeaters]
      set inst [$block findInst [get_full_name $buffer]]
      lappend placed $inst
      set pin [[$inst findITerm A] getName]
      incr repeaters
    }
  }

  # buffers and the nets that they drive are kept from the repairs that follow, which would otherwise string
  # repeaters along every branch; an insertion in front of a kept buffer fails, so this waits for the end
  foreach inst $placed {
    set_dont_touch [$inst getName]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
  puts "tree: $name, $level levels, [llength $placed] buffers ($repeaters repeaters on [llength $branches] branches over $tree_reach um), $sinks sinks"
}
