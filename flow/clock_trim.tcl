# Port registers whose clock comes later than the bound after the mean of their clock's port
# registers get their leaf buffer or clock gate in the next faster flavor. The flavors share one
# layout, so no wire moves and the extracted parasitics stay valid. Needs flow/clock.tcl.
proc trim_late_port_clocks {bound_ps rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set by_clock {}
    foreach pin [port_register_pins] {
      set value [arrival $pin]
      set clocks [get_property $pin clocks]
      if {$value eq "" || [llength $clocks] != 1} continue
      dict lappend by_clock [get_property [lindex $clocks 0] name] [list $pin $value]
    }
    set drivers {}
    dict for {clock entries} $by_clock {
      set mean [average [lmap entry $entries {lindex $entry 1}]]
      set worst 0.0
      set late 0
      foreach entry $entries {
        lassign $entry pin value
        set worst [expr {max($worst, $value - $mean)}]
        if {$value - $mean <= $bound_ps} continue
        incr late
        foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
        }
      }
      puts [format "clock trim: round %d, %s: %d port registers, mean %.1f ps, latest %.1f ps after it, %d over %.1f ps" \
        $round $clock [llength $entries] $mean $worst $late $bound_ps]
    }
    if {[dict size $drivers] == 0} break
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
        puts "clock trim: $name ($master) has no faster flavor"
        continue
      }
      set faster ${stem}[expr {$flavor eq "R" ? "L" : "SL"}]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      lappend swapped $name
      puts "clock trim: $name $master to $faster"
    }
  }
  return $swapped
}
