# Reads back the hand-off views of one build folder (VIEWS_BUILD, views in VIEWS or VIEWS_BUILD/views)
# and holds them to its final database: the Liberty and LEF pins with their directions against the
# netlist's ports, the LEF's size against the die, and each Liberty's port arcs against the block's
# own timing at that corner with its parasitics. Exits 1 on a mismatch or a missing file.
set build $::env(VIEWS_BUILD)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "erc_slice"}]
set tags [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {SS TT FF}}]

# An arc of the view may lie this far from the block's own timing: the larger of the two.
set tolerance_ps 2.0
set tolerance_percent 0.5

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

# files, then one session a corner
if {![info exists ::env(VIEWS_CORNER)]} {
  set files [list $build/6_final.odb $build/6_final.spef $views/$design.gds $views/$design.v $views/$design.lef]
  foreach tag $tags { lappend files $views/${design}_$tag.lib $views/${design}_$tag.spef }
  foreach mode {func shift} { lappend files $views/${design}_$mode.sdc }
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
  }
  foreach mode {func shift} {
    set file $views/${design}_$mode.sdc
    if {[file isfile $file] && ![regexp -line {^create_clock } [exec cat $file]]} { fail "$file creates no clock" }
  }
  if {$failures} { exit 1 }

  foreach tag $tags {
    set ::env(VIEWS_CORNER) $tag
    set ::env(VIEWS_STRUCTURE) [expr {$tag eq [lindex $tags 0]}]
    set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
    set verdicts 0
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|views) } $line]} { puts $line }
      if {[regexp "^views $tag: (\\d+) mismatches" $line -> count]} { incr verdicts }
    }
    if {$status || $verdicts != 1} {
      fail "the $tag session ended with status $status and gave no verdict"
      puts [join [lrange [split $output "\n"] end-10 end] "\n"]
    }
  }
  puts [expr {$failures ? "check_views: FAIL" : "check_views: PASS"}]
  exit [expr {$failures > 0}]
}

set tag $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/corner_views.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ports of the netlist
set ports {}
set channel [open $views/$design.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
  } elseif {[dict size $ports] && [regexp {^\s*(wire|[A-Za-z]\w* \S+ \()} $line]} {
    break
  }
}
close $channel
if {![dict size $ports]} { fail "$views/$design.v declares no ports" }

proc compare_pins {view pins} {
  foreach name [lsort [dict keys $::ports]] {
    if {![dict exists $pins $name]} {
      fail "$view lacks the port $name"
    } elseif {[dict get $pins $name] ne [dict get $::ports $name]} {
      fail "$view has $name as [dict get $pins $name], the netlist as [dict get $::ports $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $::ports $name]} { fail "$view has the pin $name, which the netlist lacks" }
  }
}

# abstract
set lef [read_text $views/$design.lef]
set lef_pins {}
set supplies {}
set pin ""
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} continue
  if {[regexp {^  END } $line]} { set pin ""; continue }
  if {$pin eq ""} continue
  if {[regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} { dict set lef_pins $pin [string tolower $direction] }
  if {[regexp {^\s+USE (POWER|GROUND) ;} $line]} { dict unset lef_pins $pin; lappend supplies $pin; set pin "" }
}
if {$::env(VIEWS_STRUCTURE)} {
  set die [$block getDieArea]
  set microns [$block getDbUnitsPerMicron]
  set die_size [list [expr {([$die xMax] - [$die xMin]) / double($microns)}] [expr {([$die yMax] - [$die yMin]) / double($microns)}]]
  if {![regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $lef -> width height]} {
    fail "$views/$design.lef has no SIZE for $design"
  } elseif {abs($width - [lindex $die_size 0]) > 0.0005 || abs($height - [lindex $die_size 1]) > 0.0005} {
    fail "$views/$design.lef is $width by $height um, the die [join $die_size { by }] um"
  } else {
    puts "PASS LEF size $width by $height um equals the die"
  }
  set before $failures
  compare_pins $views/$design.lef $lef_pins
  if {$failures == $before} { puts "PASS LEF pins: [dict size $lef_pins], directions as in the netlist" }
}

# Liberty pins and arcs
set library $views/${design}_$tag.lib
if {[catch {read_liberty $library} message]} { fail "$library can't be read: $message" }
set pins {}
set arcs {}
set pin ""
foreach line [split [read_text $library] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*bus\(} $line]} { set pin ""; continue }
  if {$pin eq ""} continue
  if {[regexp {^\s*direction : (\w+);} $line -> direction]} { dict set pins $pin $direction }
  if {[regexp {^\s*timing\(\)} $line]} { set related ""; set type "" }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} { set index {} }
  regexp {^\s*index_1\("([^"]+)"\)} $line -> index
  if {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && [info exists table]} {
    dict set arcs $pin $related $type $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    unset table
  }
}
# The view lists the supply pins as plain inputs, which carry no arc.
foreach supply $supplies {
  if {[dict exists $pins $supply] && ![dict exists $arcs $supply]} { dict unset pins $supply }
}
set before $failures
compare_pins $library $pins
if {$failures == $before} { puts "PASS $tag Liberty pins: [dict size $pins], directions as in the netlist" }

# the block's own timing
# The constraints are the view's, without the port delays, which are set below to zero on the
# clock of each arc, with no uncertainty. The worst slack at a port then gives the arc: the period
# less the slack for setup and clock-to-output, the negated slack for hold. Ports that an exception
# names are left out, since the view times them without it.
set sdc_file $build/check_views_$tag.sdc
set channel [open $sdc_file w]
set excepted {}
foreach line [split [read_text constraints/func.sdc] "\n"] {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay)} $line]} continue
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)} $line]} {
    foreach {- names} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $line] { lappend excepted {*}$names }
  }
  puts $channel $line
}
close $channel
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# clocks of each port's arcs
set clock_of {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { dict set clock_of [get_full_name $source] $clock }
}
set compared {}
dict for {pin by_clock} $arcs {
  if {$pin in $excepted} continue
  set clocks {}
  foreach related [dict keys $by_clock] {
    if {[dict exists $by_clock $related setup_rising] || [dict exists $by_clock $related rising_edge]} { lappend clocks $related }
  }
  if {[llength $clocks] != 1} continue
  set port [get_ports $pin]
  set clock [dict get $clock_of $clocks]
  if {[dict get $pins $pin] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  dict set compared $pin [lindex $clocks 0]
}
# a load set after the parasitics is timed wrongly until they are read again
read_spef $build/6_final.spef

proc table_at {table value} {
  lassign $table index values
  if {[llength $values] == 1} { return [lindex $values 0] }
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $value > [lindex $index [expr {$i + 1}]]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($value - $x0) / ($x1 - $x0)}]
}

set mismatches 0
set count 0
set worst 0.0
set worst_arc ""
dict for {pin clock_pin} $compared {
  set port [get_ports $pin]
  set period [get_property [dict get $clock_of $clock_pin] period]
  set checks {}
  if {[dict get $pins $pin] eq "input"} {
    foreach {type side} {setup_rising max hold_rising min} {
      foreach {table edge} {rise_constraint rise fall_constraint fall} {
        if {![dict exists $arcs $pin $clock_pin $type $table]} continue
        set slack [get_property $port slack_${side}_$edge]
        set own [expr {$side eq "max" ? $period - $slack : -$slack}]
        lappend checks "$type $edge" [table_at [dict get $arcs $pin $clock_pin $type $table] 0] $own
      }
    }
  } else {
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      if {![dict exists $arcs $pin $clock_pin rising_edge $table]} continue
      set own [expr {$period - [get_property $port slack_max_$edge]}]
      lappend checks "clock-to-output $edge at [format %.1f $load] fF" [table_at [dict get $arcs $pin $clock_pin rising_edge $table] $load] $own
    }
  }
  foreach {arc view own} $checks {
    if {![string is double -strict $own] || abs($own) > 1e6} {
      fail "$pin $arc: the block has no timed path"
      incr mismatches
      continue
    }
    incr count
    set difference [expr {$view - $own}]
    if {abs($difference) > abs($worst)} { set worst $difference; set worst_arc "$pin $arc" }
    if {abs($difference) > max($tolerance_ps, abs($own) * $tolerance_percent / 100)} {
      fail [format "%s %s %s: view %.2f ps, block %.2f ps" $tag $pin $arc $view $own]
      incr mismatches
    }
  }
}
if {$count == 0} { fail "$tag: no arc compared" }
puts [format "%s %s arcs compared: %d on %d ports, largest difference %.2f ps (%s), %d ports left out by exceptions" \
        [expr {$mismatches ? "FAIL" : "PASS"}] $tag $count [dict size $compared] $worst $worst_arc [llength [lsort -unique $excepted]]]
puts "views $tag: $mismatches mismatches, $failures failures"
exit [expr {$failures > 0}]
