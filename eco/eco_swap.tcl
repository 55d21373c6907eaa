source flow/setup.tcl

# What the ECO's routing leaves is mended on its extraction with the faster threshold voltage of the
# same cells, since the flavors share one layout and a swap needs no routing: the drivers of nets
# over their slew limit, then the resizer's threshold-voltage moves on paths that miss setup.
# Hold is not mended here; a hold miss needs a delay cell and routing.
set ::env(EXTRACT_DB) $build/5_eco_routed.odb
set ::env(EXTRACT_SPEF) $build/5_eco_routed.spef
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
elapsed "extraction"

read_stage 5_eco_routed
source flow/names.tcl
puts "eco swap: [rename_nets_apart] nets renamed apart from their instances"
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

if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap
}
report_check_types -max_slew -max_capacitance -violators -corner slow
report_check_types -max_slew -max_capacitance -violators -corner fast
report_slacks "after the swaps"

write_db $build/5_eco.odb
