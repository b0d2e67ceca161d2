# connections of a patch on spares: spare gates, their tie cells and tie nets are dont_touch, and a planned tree's nets
# too, so each edit lifts the flag for its own pin and sets it again
proc with_pin {inst net script} {
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net_held 0
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_held
  if {$net ne "NULL"} { $net setDoNotTouch $net_held }
}
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  with_pin $inst $net { [$inst findITerm $pin] connect $net }
}
proc eco_disconnect {inst_name pin} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  with_pin $inst [$iterm getNet] { $iterm disconnect }
}

# spares: name, type, group and region, as the base listed them
set spares [dict create]
set listing [open $::env(SPARES_FILE)]
foreach line [split [read $listing] \n] {
  if {$line eq "" || [string match #* $line] || [string match name\t* $line]} continue
  lassign [split $line \t] name type master group region
  dict set spares $name [list $type $group $region]
}
close $listing

# a spare is free while its output is open, or for a flop while its D is on a tie net
proc spare_free {name} {
  set inst [$::block findInst $name]
  switch [lindex [dict get $::spares $name] 0] {
    flop { return [string match spare_*_tie_*_lo [[[$inst findITerm D] getNet] getName]] }
    diode { return [expr {[[$inst findITerm A] getNet] eq "NULL"}] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
