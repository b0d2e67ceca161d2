source $platform/setRC.tcl

# estimates as sign-off extracts, where the level asks for it: each corner's wire capacitance spread as sign-off spreads
# the kit's nominal rules, and every cut at the technology LEF's resistance rather than the tenth of it that the platform gives
if {$estimate_signoff_wires} {
  set cut_resistance [dict create]
  set lef [open $tech_lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} { dict set cut_resistance $layer $ohms }
  }
  close $lef

  set rc_commands {}
  set script [open $platform/setRC.tcl]
  while {[gets $script line] >= 0} {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} { lappend rc_commands $line }
  }
  close $script
  if {[llength $rc_commands] == 0} { error "rc: no set_layer_rc or set_wire_rc in $platform/setRC.tcl" }

  foreach {corner scale} $estimate_capacitance_scale {
    foreach command $rc_commands {
      set words [lrange $command 1 end]
      set via [lsearch -exact $words -via]
      if {$via >= 0} {
        set name [lindex $words [expr {$via + 1}]]
        if {![dict exists $cut_resistance $name]} { error "rc: no RESISTANCE for $name in $tech_lef" }
        set ohms [expr {[dict get $cut_resistance $name] / 1000.0}]
        lset words [expr {[lsearch -exact $words -resistance] + 1}] $ohms
      }
      set capacitance [lsearch -exact $words -capacitance]
      if {$capacitance >= 0} {
        lset words [expr {$capacitance + 1}] [expr {[lindex $words [expr {$capacitance + 1}]] * $scale}]
      }
      [lindex $command 0] -corner $corner {*}$words
    }
  }
  puts "rc: estimates with cut resistance from the technology LEF and capacitance scaled by corner ($estimate_capacitance_scale)"
}
