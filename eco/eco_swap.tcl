source flow/setup.tcl

# What the ECO's routing leaves is mended on its extraction by other threshold voltages of the same
# cells, since the flavors share one layout and a swap needs no routing: the drivers of nets over
# their slew limit and cells on paths that miss setup take a faster flavor, and cells on paths that
# miss hold a slower one.
set ::env(EXTRACT_DB) $build/5_eco_routed.odb
set ::env(EXTRACT_SPEF) $build/5_eco_routed.spef
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
elapsed "extraction"

read_stage 5_eco_routed
source flow/names.tcl
puts "eco swap: [rename_nets_apart] nets renamed apart from their instances"

# a swap counts as a resized cell against the ECO's budget of 150 added or resized
set stream [open $build/5_eco_changes.txt]
lassign [read $stream] added resized
close $stream
set budget [expr {150 - $added - $resized}]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc swapped_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $::masters_before [$inst getName]] ne [[$inst getMaster] getName]} { incr count }
  }
  return $count
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_routed.spef
}

proc report_slacks {label} {
  puts "eco swap: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# the pins over their slew limit at one corner, from the report of the violators
proc slew_violators {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -corner $corner
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco swap: unparsed line of the slew report: $line"
    }
  }
  return $pins
}

report_slacks "on the extracted routing"
set swapped {}
foreach corner {slow fast} {
  foreach name [slew_violators $corner] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "eco swap: pin $name of the slew report is not found" }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[$inst getName] in $swapped} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} {
        puts "eco swap: driver [$inst getName] ($master) of $name has no faster flavor"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      lappend swapped [$inst getName]
      puts "eco swap: [$inst getName] $master to ${stem}SL for $name"
    }
  }
}
puts "eco swap: [llength $swapped] drivers swapped for slew"

# Setup misses: every cell of the worst path that has a faster flavor takes SLVT, path by path, and
# a swap that breaks hold is taken back. The resizer's own threshold-voltage move stopped with a
# segmentation fault in the global router's callback on this database.
proc setup_path_cells {pin} {
  set cells {}
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} break
    lappend cells [list $cell $driver]
    if {[$master isSequential]} break
    set worst ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_max]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set pin $input }
    }
    if {$worst eq ""} break
  }
  return $cells
}

proc repair_setup_by_swaps {} {
  set swaps 0
  for {set round 1} {$round <= 40} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} break
    set name [get_full_name [get_property [lindex $paths 0] endpoint]]
    set end [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$end eq ""} {
      puts "setup swap: output $name is left as it is"
      break
    }
    puts "setup swap: round $round, [format %.1f [get_property $end slack_max]] ps at $name"
    set progress 0
    foreach entry [setup_path_cells $end] {
      lassign $entry cell driver
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      set target [[ord::get_db] findMaster ${stem}SL]
      if {$target eq "NULL"} continue
      if {[swapped_cells] >= $::budget} {
        puts "setup swap: the budget of $::budget swaps is spent"
        return $swaps
      }
      $inst swapMaster $target
      if {[get_property $driver slack_min] < 0} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts "setup swap: [$inst getName] $master to ${stem}SL"
      incr swaps
      set progress 1
    }
    if {!$progress} break
  }
  return $swaps
}

if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  puts "eco swap: [repair_setup_by_swaps] cells swapped for setup"
}
# hold misses: cells on the short path take the slower flavor of the same layout where setup allows
proc slower_master {master} {
  if {[regexp {^(.+_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.+_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
  return ""
}

proc hold_endpoints {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts "hold swap: output $name is left as it is"
      continue
    }
    lappend ends $pin
  }
  return $ends
}

# the cells of the path that ends at a pin, walked back along the worst hold slack to its register
proc hold_path_cells {pin} {
  set cells {}
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} break
    lappend cells [list $cell $driver]
    if {[$master isSequential]} break
    set worst ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set pin $input }
    }
    if {$worst eq ""} break
  }
  return $cells
}

proc repair_hold_by_swaps {margin setup_floor} {
  set swaps 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [hold_endpoints $margin]
    puts "hold swap: round $round, [llength $ends] endpoints under $margin ps"
    if {![llength $ends]} break
    set progress 0
    foreach end $ends {
      if {[get_property $end slack_min] >= $margin} continue
      foreach entry [hold_path_cells $end] {
        lassign $entry cell driver
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set target [slower_master $master]
        if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
        if {[get_property $driver slack_max] < $setup_floor} continue
        if {[swapped_cells] >= $::budget} {
          puts "hold swap: the budget of $::budget swaps is spent"
          return $swaps
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        if {[get_property $driver slack_max] < 0} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        puts "hold swap: [$inst getName] $master to $target for [get_full_name $end]"
        incr swaps
        set progress 1
        break
      }
    }
    if {!$progress} break
  }
  return $swaps
}

# Every routed net was routed again, so base paths can lose a few picoseconds of hold; the setup
# floor keeps a swap off paths that the slower cell would break.
set hold_margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 3}]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  puts "eco swap: [repair_hold_by_swaps $hold_margin 40] cells swapped for hold"
}

report_check_types -max_slew -max_capacitance -violators -corner slow
report_check_types -max_slew -max_capacitance -violators -corner fast
report_slacks "after the swaps"
set swaps [swapped_cells]
puts "eco swap: $swaps cells swapped, budget $budget"
if {$swaps > $budget} { error "eco swap: $swaps cells swapped, over the budget of $budget" }

write_db $build/5_eco.odb
