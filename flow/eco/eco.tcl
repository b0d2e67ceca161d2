source flow/load.tcl
source flow/eco/settings.tcl
read_db $build_dir/base.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the functional patch, written by scripts/eco_patch.py
# a planned tree's nets are dont_touch against repair, and the patch's new flops still join them
proc eco_connect {inst pin net} {
  set target [$::block findNet $net]
  set held [$target isDoNotTouch]
  $target setDoNotTouch 0
  [[$::block findInst $inst] findITerm $pin] connect $target
  $target setDoNotTouch $held
}
proc eco_disconnect {inst pin} {
  [[$::block findInst $inst] findITerm $pin] disconnect
}
proc eco_destroy {inst} {
  odb::dbInst_destroy [$::block findInst $inst]
}
proc eco_dead_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
proc eco_place {inst x y} {
  set cell [$::block findInst $inst]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
source $build_dir/patch/edits.tcl
puts "eco: [llength $eco_cells] cells added"

# new cells to the median of the nets that they join, each net at the centre of its other pins, where the level asks for it:
# the mean of the patch script pulls a cell of the association loop toward the far wall-margin registers, and at 7.5 ns
# the loop has no room for that wire
proc median {values} {
  set sorted [lsort -real $values]
  expr {int([lindex $sorted [expr {[llength $sorted] / 2}]])}
}
proc centre {boxes} {
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
}
if {$eco_place_rule eq "median"} {
  for {set round 0} {$round < 4} {incr round} {
    foreach name $eco_cells {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set boxes {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} { lappend boxes [[$other getInst] getBBox] }
        }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        if {$boxes eq {}} continue
        lassign [centre $boxes] x y
        lappend xs $x
        lappend ys $y
      }
      if {$xs eq {}} continue
      $inst setLocation [median $xs] [median $ys]
    }
  }
  puts "eco: new cells placed at the median of their pins"
}

# a buffer in front of the patch's loads on each base net whose slack falls under the level's bound, where it sets one:
# the new loads and their wires cost the labeler-to-tracker paths more than the 7.5 ns grade leaves, and a buffer is a new
# cell while the base's cells keep their size and place; it stands beside the net's driver
if {$eco_isolate_slack ne ""} {
  set new_loads [dict create]
  foreach name $eco_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[string match eco_net* [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
      dict lappend new_loads [$net getName] [$iterm getName]
    }
  }
  estimate_parasitics -placement
  set isolated 0
  foreach name [lsort [dict keys $new_loads]] {
    set driver [[$block findNet $name] getFirstOutput]
    set slack [get_property [get_pins [$driver getName]] slack_max]
    if {$slack >= $eco_isolate_slack} continue
    set loads [lmap pin [dict get $new_loads $name] { get_pins $pin }]
    set buffer [insert_buffer -buffer_cell $eco_isolate_buffer -load_pins $loads -buffer_name eco_isolate$isolated -net_name eco_isolate_net$isolated]
    set buffer [$block findInst [get_full_name $buffer]]
    # beside the driver, so that the base net keeps its own short wire and the buffer drives the wire to the new loads;
    # placed among the loads, the driver would carry that wire itself
    set driver_box [[$driver getInst] getBBox]
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    lappend eco_cells [$buffer getName]
    lappend eco_nets $name [[[$buffer findITerm X] getNet] getName]
    puts [format "eco: %s (slack %.3f ns) feeds %d new loads through %s" $name $slack [llength $loads] [$buffer getName]]
    incr isolated
  }
  set eco_cells [lsort $eco_cells]
  puts "eco: $isolated base nets isolated from the new loads"
}

# room for the new cells: fill near their first places is taken out, and plain logic there may move aside,
# while flops, clock gates and the clock tree's buffers stay where they are
set bucket_width [expr {int($eco_fill_window * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_near [dict create]
set logic_near [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set key "[expr {[$box yMin] / $row_height}] [expr {[$box xMin] / $bucket_width}]"
  if {[string match sg13g2_fill_* [$master getName]]} {
    dict lappend fill_near $key $inst
    continue
  }
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact -sorted $eco_cells [$inst getName]] >= 0} continue
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$clock} {
    dict lappend logic_near $key $inst
  }
}
set removed 0
set fill_taken {}
set movable [dict create]
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set column [expr {[$box xMin] / $bucket_width}]
  for {set dy -$eco_fill_rows} {$dy <= $eco_fill_rows} {incr dy} {
    for {set dx -1} {$dx <= 1} {incr dx} {
      set key "[expr {$row + $dy}] [expr {$column + $dx}]"
      if {[dict exists $fill_near $key]} {
        foreach inst [dict get $fill_near $key] {
          lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
          odb::dbInst_destroy $inst
          incr removed
        }
        dict unset fill_near $key
      }
      if {[dict exists $logic_near $key]} {
        foreach inst [dict get $logic_near $key] {
          set box [$inst getBBox]
          dict set movable [$inst getName] [list [$box xMin] [$box yMin]]
        }
      }
    }
  }
}
puts "eco: $removed fill cells taken out, [dict size $movable] logic cells free to move aside"

# every other cell is locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $eco_cells $name] < 0 && ![dict exists $movable $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the new cells sized for their placed loads, where the level asks for it: synthesis sized the patch for wires it could not
# see, and the base's cells are held as they are while the repair sizes the new ones alone; the new cells are then
# legalized again among the same locked cells
if {$eco_size_new_cells} {
  estimate_parasitics -placement
  set held {}
  set held_nets {}
  set masters [dict create]
  set new_nets [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $eco_cells [$inst getName]] >= 0} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set new_nets [$net getName] 1 }
      }
    } elseif {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # the base's nets too, so that the repair's hold pass buffers none of them
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set cells_before [llength [$block getInsts]]
  repair_timing -setup -sequence size -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_last_gasp -setup_margin $setup_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the sizing of the new cells added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  }
  set resized 0
  dict for {name master} $masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      puts "eco: $name sized from $master to $now"
      incr resized
    }
  }
  puts "eco: $resized new cells sized for their loads"
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets of the cells that moved aside are routed again too
set moved 0
dict for {name location} $movable {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] == [lindex $location 0] && [$box yMin] == [lindex $location 1]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_nets [$net getName]
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
puts "eco: $moved cells moved aside"

# fill cells that nothing took the place of come back under their own names
set taken_boxes {}
foreach name $eco_cells {
  lappend taken_boxes [[$block findInst $name] getBBox]
}
dict for {name location} $movable {
  lappend taken_boxes [[$block findInst $name] getBBox]
}
set restored 0
foreach entry $fill_taken {
  lassign $entry name master location orient status
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation {*}$location
  set box [$fill getBBox]
  set clear 1
  foreach taken $taken_boxes {
    if {[$box xMin] < [$taken xMax] && [$taken xMin] < [$box xMax] && [$box yMin] < [$taken yMax] && [$taken yMin] < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $fill setPlacementStatus $status
    incr restored
  } else {
    odb::dbInst_destroy $fill
  }
}
puts "eco: $restored of [llength $fill_taken] fill cells put back"

# timing on the placed patch
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop eco_place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/eco_place_timing.rpt

# the touched nets lose their wires and are routed again
set rerouted 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop eco_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_drv.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
