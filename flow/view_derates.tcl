# write_timing_model leaves the constraints' on-chip-variation derates out of the arcs. Each port's
# arcs are therefore shifted by the difference between the block's own timing at that port with and
# without the derates, and the clock's insertion arcs are scaled by the derate of the clock network.
# Sourced by flow/views.tcl after the model is written, with the model's library file in $library.

# the derates of every cell and net, which the clock network has
set early ""
set late ""
set channel [open constraints/func.sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay ([0-9.]+)\s*$} $line -> side kind factor]} {
    if {[set $side] ne "" && [set $side] != $factor} { error "view derates: $kind derate $factor differs from [set $side]" }
    set $side $factor
  }
}
close $channel
if {$early eq "" || $late eq ""} { error "view derates: constraints/func.sdc sets no early and late derate" }

# The arcs are timed from the block's clock pins, so each port's delay is set to zero on the clock
# of its arcs, as a reference register's latency in the port budgets would otherwise be derated too.
set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel
set clock_of {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { dict set clock_of [get_full_name $source] $clock }
}
set related {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock_pin] && [dict exists $clock_of $clock_pin]} {
    dict lappend related $pin $clock_pin
  }
}
dict for {pin clock_pins} $related {
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] != 1} { error "view derates: $pin has arcs on [join $clock_pins { and }]" }
  set port [get_ports $pin]
  set clock [dict get $clock_of $clock_pins]
  if {[get_property $port direction] eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock $clock $port
  }
}

# the block's own timing is taken at the constraints' output loads, with the parasitics read again
# since a load set after them is timed wrongly until then
set channel [open constraints/func.sdc]
foreach line [split [read $channel] "\n"] {
  if {[string match set_load* $line]} { eval $line }
}
close $channel
read_spef $build/6_final.spef

proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]

proc offset {pin side edge} {
  if {![dict exists $::derated $pin]} { error "view derates: the model's pin $pin is no port" }
  set with [dict get $::derated $pin $side $edge]
  set without [dict get $::underated $pin $side $edge]
  if {abs($with) > 1e6 || abs($without) > 1e6} { return 0.0 }
  return [expr {$without - $with}]
}

# tables of each timing type, with the side and edge of the port timing that shifts them
set shifts {
  setup_rising {rise_constraint {max rise} fall_constraint {max fall}}
  hold_rising {rise_constraint {min rise} fall_constraint {min fall}}
  rising_edge {cell_rise {max rise} cell_fall {max fall}}
}
set scales {max_clock_tree_path late min_clock_tree_path early}
set kept {rise_transition fall_transition}

set pin ""
set type ""
set table ""
set shifted 0
set largest 0.0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> group] && $type ne ""} {
    set table $group
  } elseif {[regexp {^(\s*values\()(.*)(\);)\s*$} $line -> head body tail] && $type ne ""} {
    if {$table in $kept} {
      lappend output $line
      continue
    }
    if {[dict exists $shifts $type $table]} {
      lassign [dict get $shifts $type $table] side edge
      set add [offset $pin $side $edge]
      set factor 1.0
    } elseif {[dict exists $scales $type]} {
      set add 0.0
      set factor [set [dict get $scales $type]]
    } else {
      error "view derates: no rule for $table of $type at pin $pin"
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $body] {
      set numbers {}
      foreach number [split [string map {\" "" " " ""} $row] ,] {
        lappend numbers [format %.5f [expr {$number * $factor + $add}]]
      }
      lappend rows "\"[join $numbers ,]\""
    }
    set line "$head[join $rows {, }]$tail"
    if {abs($add) > abs($largest)} { set largest $add }
    incr shifted
  } elseif {[regexp {^\s*values\(} $line]} {
    error "view derates: unparsed table line: $line"
  }
  lappend output $line
}
set channel [open $library w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "view derates: %d tables shifted or scaled, largest shift %.2f ps, clock arcs by %s and %s" \
        $shifted $largest $early $late]
