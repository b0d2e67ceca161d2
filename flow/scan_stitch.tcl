# scan chains stitched by location: eight balanced clk_core chains and one clk_fabric chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port that reaches a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set net NULL
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} { set net [$pin getNet]; break }
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the first stage of a synchroniser must not end a chain, where it would drive the scan output
proc first_stage {inst} {
  string match {*stage1*} [$inst getName]
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch [clock_root [$inst findITerm CLK]] {
    clk_core { lappend core_flops $entry }
    clk_fabric { lappend fabric_flops $entry }
    default { error "scan: [$inst getName] is clocked by neither clk_core nor clk_fabric" }
  }
}

# bands across the core of equal count; each chain runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends beside the scan pins on the west edge
set chains {}
set by_height [lsort -real -index 2 $core_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $outward $back]
}
lappend chains [lsort -real -index 1 $fabric_flops]

set index 0
foreach chain $chains {
  # a long chain still shifts, so it is stitched, and scripts/check_floorplan.py fails it
  if {[llength $chain] > $max_chain_length} {
    puts "scan: chain $index holds [llength $chain] flops, over $max_chain_length"
  }
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last 0]]} { incr last -1 }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $net
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] "[$inst getName]__scan_q"]
  }
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $net
  # a tie net that keeps the port's name reads as a second driver of the port
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_output getName]} {
    $old_net rename "scan_out_tie_$index"
  }
  puts "scan: chain $index, [llength $chain] flops, from [[lindex $chain 0 0] getName] to [[lindex $chain end 0] getName]"
  incr index
}

# tie cells left without loads by the scan outputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_low_cell} continue
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
