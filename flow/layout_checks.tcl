source flow/load.tcl
read_db $build_dir/route.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl

# an edit of the layout before it is measured, used only to show that the check fails
if {[info exists ::env(LAYOUT_EDIT)]} {
  puts "layout edited by $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc item {key good text} {
  puts "ITEM [expr {$good ? "PASS" : "FAIL"}] $key $text"
}

proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  list [lindex $sorted 0] [lindex $sorted end]
}

# arrival at every register's clock pin: late at the slow corner, early at the fast one
# report_clock_skew also counts the clock gates' own clock pins, a level or more above their registers, so it reads far more than this spread
foreach clock_name {clk_core clk_fabric} {
  set late {}
  set early {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set entry [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    if {[$master isBlock]} {
      lappend macros $entry
      continue
    }
    lappend late $entry
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  if {[llength $late] == 0} {
    item clock_skew_$clock_name 0 "no register clock pin found on $clock_name"
    item clock_insertion_$clock_name 0 "no register clock pin found on $clock_name"
    continue
  }

  lassign [extremes $late] first last
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set max_skew [set ${clock_name}_max_skew]
  item clock_skew_$clock_name [expr {$skew <= $max_skew}] [format "slow corner: %d registers from %.3f to %.3f ns, spread %.3f ns, at most %.2f (earliest %s, latest %s)" \
    [llength $late] [lindex $first 0] [lindex $last 0] $skew $max_skew [lindex $first 1] [lindex $last 1]]
  lassign [extremes $early] first_early last_early
  set skew_early [expr {[lindex $last_early 0] - [lindex $first_early 0]}]
  item clock_skew_$clock_name [expr {$skew_early <= $max_skew}] [format "fast corner: %d registers from %.3f to %.3f ns, spread %.3f ns, at most %.2f" \
    [llength $early] [lindex $first_early 0] [lindex $last_early 0] $skew_early $max_skew]

  set max_insertion [set ${clock_name}_max_insertion]
  item clock_insertion_$clock_name [expr {[lindex $last 0] <= $max_insertion}] [format "slow corner: latest register arrival %.3f ns, at most %.2f" \
    [lindex $last 0] $max_insertion]

  if {[llength $macros] > 0} {
    lassign [extremes $macros] first_macro last_macro
    puts [format "clock: %s memories at %.3f to %.3f ns, slow corner" $clock_name [lindex $first_macro 0] [lindex $last_macro 0]]
  }

  # memories taken up the tree on purpose: each leads the registers' mean by no more than its advance and their spread
  if {$memory_clock_advance ne "" && [llength $macros] > 0} {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $late { lindex $entry 0 }]] / [llength $late]}]
    set bound [expr {$memory_clock_advance + $max_skew}]
    lassign [extremes [lmap entry $macros { list [expr {$mean - [lindex $entry 0]}] [lindex $entry 1] }]] least most
    item memory_clock_lead_$clock_name [expr {[lindex $least 0] >= 0 && [lindex $most 0] <= $bound}] \
      [format "slow corner: %d memory clock pins %.3f to %.3f ns ahead of the registers' mean %.3f ns, within 0 to %.2f (least %s, most %s)" \
      [llength $macros] [lindex $least 0] [lindex $most 0] $mean $bound [lindex $least 1] [lindex $most 1]]
  }
}

# for comparison only
report_clock_skew
