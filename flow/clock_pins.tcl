# Clock-pin repair of the post-route stages (flow/fix.tcl, flow/repair.tcl), on an extracted layout.
# Needs flow/clock.tcl (arrival).
#
# A register clock pin on a net that also drives tree buffers sits on an upper tree net, whose long
# wire gives it a slow edge: on the third whole run's layout such a port register saw 90.8 ps at TT
# against 60 ps. Each such pin over the limit at the slow corner gets a clock buffer of its own,
# placed at the register.
proc buffer_slow_clock_pins {limit_ps} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set upper 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} { set upper 1 }
    }
    if {!$upper} continue
    set inst [$iterm getInst]
    set before_ps [arrival $pin]
    while {[$block findInst clkbuf_fix_$count] ne "NULL"} { incr count }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name clkbuf_fix_$count -net_name clknet_fix_$count
    # the command may append a number to the names that it is given: the new net is the pin's
    set new_net [$iterm getNet]
    set buffer ""
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$new_net eq $net || $buffer eq ""} {
      error "clock pins: no clock buffer was inserted at [get_full_name $pin]"
    }
    $new_net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock pins: %s at %.1f ps on upper tree net %s gets buffer %s (arrival %.1f ps before)" \
      [get_full_name $pin] $slew [$net getName] [$buffer getName] $before_ps]
    incr count
  }
  return $count
}
