source flow/setup.tcl

# Last step of the post-route repair stage: slew that the new routing leaves is mended on its extraction by
# giving the nets' drivers the fastest threshold voltage of the same cell. The kit's flavors share
# one layout, so a swap needs no routing, and the extracted wires stay valid.

set ::env(EXTRACT_DB) $build/5_4_repair_routed.odb
set ::env(EXTRACT_SPEF) $build/5_4_repair_routed.spef
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
elapsed "extraction"

read_stage 5_4_repair_routed
source flow/names.tcl
puts "repair swap: [rename_nets_apart] nets renamed apart from their instances"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_repair_routed.spef
}

proc report_slacks {label} {
  puts "repair swap: $label"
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
      error "repair swap: unparsed line of the slew report: $line"
    }
  }
  return $pins
}

report_slacks "on the extracted routing"
set block [ord::get_db_block]
set swapped {}
foreach corner {slow fast} {
  foreach name [slew_violators $corner] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "repair swap: pin $name of the slew report is not found" }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[$inst getName] in $swapped} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} {
        puts "repair swap: driver [$inst getName] ($master) of $name has no faster flavor"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      lappend swapped [$inst getName]
      puts "repair swap: [$inst getName] $master to ${stem}SL for $name"
    }
  }
}
puts "repair swap: [llength $swapped] drivers swapped"
report_check_types -max_slew -max_capacitance -violators -corner slow
report_check_types -max_slew -max_capacitance -violators -corner fast
report_slacks "after the swaps"

write_db $build/5_4_repair.odb
