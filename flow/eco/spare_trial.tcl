source flow/load.tcl
read_db $build_dir/base.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# loop spares at the places that the listing gives, in groups by their tie nets, read before the patch unties them
source flow/eco/spare_edits.tcl
set loop_places [dict create]
set listing [open $::env(SPARES_FILE)]
foreach line [split [read $listing] \n] {
  lassign [split $line \t] name type master group region x y
  if {$group eq "loop"} { dict set loop_places $name [list $x $y] }
}
close $listing
set loop_groups [dict create]
dict for {name place} $loop_places {
  set tie ""
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set tie [[$iterm getNet] getName] }
  }
  if {$tie eq ""} { error "trial: the loop spare $name is tied to no net" }
  dict lappend loop_groups $tie $name
}
if {![dict size $loop_groups]} { error "trial: no loop spares in $::env(SPARES_FILE)" }

# the patch's connections on a copy of the routed base, timed on placement parasitics
source $build_dir/edits.tcl
estimate_parasitics -placement
set failed 0

# the loop's slack must keep a floor, so that the revision's new-track term fits on the base's masks; the make
# target's failing case raises the floor through TRIAL_LOOP_FLOOR
set loop_floor [expr {[info exists ::env(TRIAL_LOOP_FLOOR)] ? $::env(TRIAL_LOOP_FLOOR) : $spare_trial_loop_floor}]
set loop_slack [report_loop spare_trial]
puts [format "trial: loop slack %.3f ns, floor %.3f ns" $loop_slack $loop_floor]
if {$loop_slack < $loop_floor} {
  puts [format "FAIL trial: loop slack %.3f ns under the floor of %.3f ns" $loop_slack $loop_floor]
  set failed 1
}

# loop nets that the patch gates on loop spares, each with its driver in the base
set gated {}
dict for {name place} $loop_places {
  if {[spare_free $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match spare_* [[$driver getInst] getName]]} {
      lappend gated [list $name [[$iterm getNet] getName] [$driver getInst]]
    }
  }
}
if {![llength $gated]} {
  puts "FAIL trial: the patch gates no loop net on a loop spare"
  set failed 1
}

# every group within spare_loop_distance of the driver of each net that its spares take, or of the nearest driver of a
# gated loop net where it takes none
set dbu [$block getDbUnitsPerMicron]
dict for {tie names} $loop_groups {
  set taken {}
  foreach entry $gated {
    if {[lindex $entry 0] in $names} { lappend taken $entry }
  }
  set figures {}
  foreach entry [expr {[llength $taken] ? $taken : $gated}] {
    lassign $entry spare net driver
    lassign [$driver getLocation] dx dy
    set nearest {}
    foreach name $names {
      lassign [dict get $loop_places $name] x y
      lappend nearest [expr {hypot($x - $dx / double($dbu), $y - $dy / double($dbu))}]
    }
    lappend figures [list [tcl::mathfunc::min {*}$nearest] $net [$driver getName]]
  }
  set figures [lsort -real -index 0 $figures]
  if {[llength $taken]} {
    lassign [lindex $figures end] distance net driver
    set what "take $net"
  } else {
    lassign [lindex $figures 0] distance net driver
    set what "take no loop net, nearest $net"
  }
  puts [format "trial: loop spares %s %s, %.1f um from its driver %s" $names $what $distance $driver]
  if {$distance > $spare_loop_distance} {
    puts [format "FAIL trial: loop spares %s stand %.1f um from %s, over %s um" $names $distance $driver $spare_loop_distance]
    set failed 1
  }
}

# the near-wall comparison: paths into the flag's spare flop
set flag_spare [lindex [dict filter $eco_flops key {u_tracker.blob_near_wall*}] 1]
set path [lindex [find_timing_paths -path_delay max -to [get_pins $flag_spare/D]] 0]
report_checks -path_delay max -to [get_pins $flag_spare/D] -format full_clock_expanded -digits 3 > $build_dir/comparison.rpt
puts [format "trial: comparison slack %.3f ns into %s" [sta::time_sta_ui [$path slack]] $flag_spare]

# spares left of each type, overall and in the tracker region
set total [dict create]
set left [dict create]
dict for {name entry} $spares {
  lassign $entry type group region
  foreach key [list "$type overall" "$type $region"] {
    dict incr total $key
    dict incr left $key [spare_free $name]
  }
}
foreach key [lsort [dict keys $total]] {
  lassign $key type region
  if {$region eq "other"} continue
  set word [expr {$region eq "overall" ? "overall" : "in the tracker region"}]
  puts [format "trial: spares left %s %d of %d %s" $type [dict get $left $key] [dict get $total $key] $word]
}

if {$failed} { exit 1 }
