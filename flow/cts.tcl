source flow/load.tcl
read_db $build_dir/place.odb
read_sdc $sdc_file
source flow/rc.tcl
source flow/loop.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# splits clock sinks, west to east, into leaves of at most eco_leaf_size under buffers of their own
proc cap_leaves {name sinks} {
  global eco_leaf_size cts_leaf_buffer
  set sorted [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $sinks]
  set count [expr {int(ceil([llength $sorted] / double($eco_leaf_size)))}]
  for {set leaf 0} {$leaf < $count} {incr leaf} {
    set first [expr {$leaf * [llength $sorted] / $count}]
    set last [expr {($leaf + 1) * [llength $sorted] / $count - 1}]
    set pins [lmap iterm [lrange $sorted $first $last] { get_pins [$iterm getName] }]
    set buffer [insert_buffer -buffer_cell $cts_leaf_buffer -load_pins $pins -buffer_name ${name}_leaf$leaf -net_name ${name}_leaf$leaf]
    set_dont_touch $buffer
    puts "cts: leaf ${name}_leaf$leaf holds [llength $pins] sinks"
  }
}

# leaves with room for the revision: under the control registers' gates, and one among the A2 registers
foreach gate $eco_leaf_gates {
  set net [[[$block findInst $gate.u_cell] findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { set iterm } else continue }]
  cap_leaves [string map {. _} $gate] $sinks
}
set anchor [lindex [lmap inst [$block getInsts] { if {[string match "$eco_leaf_anchor*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { set inst } else continue }] 0]
set anchor_box [$anchor getBBox]
set anchor_clock [[$anchor findITerm CLK] getNet]
set neighbours {}
foreach inst [$block getInsts] {
  if {$inst eq $anchor || ![regexp $eco_leaf_pattern [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm CLK] getNet] ne $anchor_clock} continue
  set box [$inst getBBox]
  lappend neighbours [list [expr {abs([$box xMin] - [$anchor_box xMin]) + abs([$box yMin] - [$anchor_box yMin])}] $inst]
}
set a2_leaf [list [$anchor findITerm CLK]]
foreach entry [lrange [lsort -integer -index 0 $neighbours] 0 [expr {$eco_leaf_size - 2}]] {
  lappend a2_leaf [[lindex $entry 1] findITerm CLK]
}
cap_leaves u_tracker_a2 $a2_leaf

# trees for clk_core and clk_fabric, skew bounded so that it is not spent on timing
set cts_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$cts_max_diameter ne ""} {
  lappend cts_options -sink_clustering_max_diameter $cts_max_diameter
}
if {$cts_buffers ne ""} {
  lappend cts_options -buf_list $cts_buffers
}
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# port budgets follow the tree
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_loop cts

# memory clock pins taken up their branch, where the level sets an advance: each moves to the tree net whose arrival lies
# nearest the target below its own, so that the read paths gain what the paths into the memory can pay
if {$memory_clock_advance ne ""} {
  set memory_insts [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $memories} { set inst } else continue }]
  foreach inst $memory_insts {
    foreach iterm [$inst getITerms] {
      if {![string match *_CLK [[$iterm getMTerm] getName]] || [string match *BIST* [[$iterm getMTerm] getName]]} continue
      set leaf [$iterm getNet]
      if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
      set pin [get_pins [$iterm getName]]
      set arrival [get_property $pin arrival_max_rise]
      set target [expr {$arrival - $memory_clock_advance}]
      set best ""
      set net $leaf
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [lindex [lmap term [[$driver getInst] getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        if {[$net getSigType] ne "CLOCK"} break
        set source [$net getFirstOutput]
        set net_arrival [expr {$source eq "NULL" ? 0.0 : [get_property [get_pins [$source getName]] arrival_max_rise]}]
        if {[llength [$net getITerms]] - 1 < $cts_cluster_size &&
            ($best eq "" || abs($net_arrival - $target) < abs([lindex $best 1] - $target))} {
          set best [list $net $net_arrival]
        }
        if {$net_arrival < $target} break
      }
      if {$best eq ""} {
        puts "cts: [$iterm getName] keeps [$leaf getName], no branch net with room"
        continue
      }
      lassign $best net net_arrival
      $iterm disconnect
      $iterm connect $net
      puts [format "cts: %s from %s (%.3f ns) to %s (%.3f ns), target %.3f ns" [$iterm getName] [$leaf getName] $arrival \
        [$net getName] $net_arrival $target]
      # a leaf buffer left without loads goes
      while {[llength [$leaf getITerms]] == 1} {
        set driver [[$leaf getFirstOutput] getInst]
        set upper [lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { [$term getNet] getName } else continue }] 0]
        puts "cts: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        set leaf [$block findNet $upper]
        if {$leaf eq "NULL" || [llength [$leaf getITerms]] != 1} break
      }
    }
  }
  estimate_parasitics -placement
}

# setup at the slow corner, hold at both, with margin for the memories' inputs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop cts_repair
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_drv.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
