# Report of the clock arrivals at the port registers of each clock, at the slow and fast corners, for
# the clock-tree stage, where placement parasitics are all there is. Sign-off's clocks check judges
# the same bound on the extracted final layout, so this is an aid to closing the tree, not a check:
# it says whether each clock lies within the bound, and fails only when it cannot report.
set database $::env(ODB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set corners {slow fast}
set_thread_count 4

# Each corner runs in a session of its own, because the arrivals of several loaded corners mix.
if {![info exists ::env(PORT_SKEW_CORNER)]} {
  set failed 0
  foreach corner $corners {
    set ::env(PORT_SKEW_CORNER) $corner
    set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
    set results 0
    foreach line [split $output "\n"] {
      if {[regexp {^(port_skew|clock |  |FAIL)} $line]} { puts $line }
      if {[regexp {^clock \S+ .* (within|beyond) the bound$} $line]} { incr results }
    }
    if {$status || $results == 0} {
      puts "FAIL the $corner corner session ended with status $status and $results results"
      if {$results == 0} { puts [join [lrange [split $output "\n"] end-10 end] "\n"] }
      set failed 1
    }
  }
  puts [expr {$failed ? "port_skew: could not report" : "port_skew: reported"}]
  exit $failed
}

set corner $::env(PORT_SKEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# views of one corner
source flow/corner_views.tcl
read_db $database
set block [ord::get_db_block]

# A tree is built once the database holds the tree builder's buffers. The port budgets then count
# from the tree's arrivals, so the constraints are read after clock_tree_built is set.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
set propagated [expr {$tree_buffers > 0}]
if {[info exists ::env(CLOCKS)]} { set propagated [expr {$::env(CLOCKS) eq "propagated"}] }
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$propagated} { set_propagated_clock [all_clocks] }

# parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_DIR)]} {
  read_spef $::env(SPEF_DIR)/$corner.spef
  set parasitics "$::env(SPEF_DIR)/$corner.spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "port_skew: $database, $corner corner, $sdc, clocks [expr {$propagated ? "propagated ($tree_buffers tree buffers)" : "ideal"}], parasitics $parasitics"

# registers, macros aside
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macros} { dict set registers [get_full_name $cell] $cell }
}

# Port paths are those of every port with a delay on a clock. Clocks, resets and the two case-analysis
# ports have none.
set excluded {rst_n presetn scan_en scan_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend excluded [get_full_name $source] }
}
set on_port_paths {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $excluded} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $owner]} { dict set on_port_paths $owner 1 }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $owner]} { dict set on_port_paths $owner 1 }
  }
}

# Latest rising arrival at each register's clock pin, by clock. With ideal clocks every register
# sees the ideal edge, because the timer's arrivals on an ideal network are not what it checks against.
set faults {}
set arrivals {}
foreach name [dict keys $on_port_paths] {
  set clock_pins {}
  foreach pin [get_pins -of_objects [dict get $registers $name]] {
    if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] != 1} {
    lappend faults "$name has [llength $clock_pins] clock pins"
    continue
  }
  set pin [lindex $clock_pins 0]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend faults "$name is clocked by [llength $clocks] clocks"
    continue
  }
  set arrival 0.0
  if {$propagated} {
    set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
    if {$path eq "NULL" || $path eq ""} {
      lappend faults "$name has no clock arrival"
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
  }
  dict lappend arrivals [get_property [lindex $clocks 0] name] [list $arrival $name]
}

# every arrival within the larger of 5% of the period and 30 ps of the mean, the bound the specification takes for ASAP7
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set period [expr {[get_property $clock period] * 1.0}]
  if {![dict exists $arrivals $clock_name]} {
    lappend faults "no register on a port path is clocked by $clock_name"
    continue
  }
  set items [lsort -real -index 0 [dict get $arrivals $clock_name]]
  set values [lmap item $items {lindex $item 0}]
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / $count}]
  set earliest [lindex $items 0]
  set latest [lindex $items end]
  set worst [expr {abs([lindex $earliest 0] - $mean) > abs([lindex $latest 0] - $mean) ? $earliest : $latest}]
  set deviation [expr {abs([lindex $worst 0] - $mean)}]
  set bound [expr {max(0.05 * $period, 30.0)}]
  set verdict [expr {$deviation <= $bound ? "within" : "beyond"}]
  puts [format "clock %-4s %s  registers %5d  insertion %.1f / %.1f / %.1f ps (min / mean / max)  spread %.1f ps  worst %.1f ps from the mean  bound %.1f ps, %s the bound" \
    $clock_name $corner $count [lindex $earliest 0] $mean [lindex $latest 0] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] $deviation $bound $verdict]
  puts [format "  worst register %s at %.1f ps" [lindex $worst 1] [lindex $worst 0]]
}
foreach fault $faults { puts "FAIL $fault" }
exit [expr {[llength $faults] > 0}]
