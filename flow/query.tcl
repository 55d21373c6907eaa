# registers and nets found by name and structure

proc flop_named {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "query: $pattern matches [llength $found] flops, not one" }
  return [lindex $found 0]
}

proc register_flops {name low high} {
  set flops {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend flops [flop_named "$name\[$bit\]\$_*"]
  }
  return $flops
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "query: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

# the inverted outputs of a register's bits (the kit's scan flops have QN only)
proc register_qn {name low high} {
  return [lmap flop [register_flops $name $low $high] {pin_net $flop QN}]
}

# centre of a list of instances, in database units
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The end of the admission compare: the one net that depends on all of the L5 counter and
# invalid-victim registers and on nothing else, and that no such net follows. Synthesis ends the
# compare in an OR of the greater term and the invalid victim, which feeds only the AND with the miss.
proc admission_compare_end {} {
  set block [ord::get_db_block]
  set support {}
  set bit 0
  foreach net [concat [register_qn l5_candidate_estimate 0 3] [register_qn l5_victim_counts 0 15] \
                 [list [pin_net [flop_named {l5_victim_invalid$_*}] QN]]] {
    dict set support [$net getName] [expr {1 << $bit}]
    incr bit
  }
  set full [expr {(1 << $bit) - 1}]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name mask} $support {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set output {}
        set inputs 0
        set closed 1
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] in {POWER GROUND}} continue
          if {[$pin isOutputSignal]} { set output [$pin getNet]; continue }
          set net [$pin getNet]
          if {$net eq "NULL" || ![dict exists $support [$net getName]]} { set closed 0; break }
          set inputs [expr {$inputs | [dict get $support [$net getName]]}]
        }
        if {!$closed || $output eq "" || $output eq "NULL"} continue
        set key [$output getName]
        if {![dict exists $support $key] || [dict get $support $key] != $inputs} {
          dict set support $key $inputs
          set changed 1
        }
      }
    }
  }
  set ends {}
  dict for {name mask} $support {
    if {$mask != $full} continue
    set last 1
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [dict exists $support [[$pin getNet] getName]] &&
            [dict get $support [[$pin getNet] getName]] == $full} {
          set last 0
        }
      }
    }
    if {$last} { lappend ends $name }
  }
  if {[llength $ends] != 1} { error "query: the admission compare ends in [llength $ends] nets: $ends" }
  return [$block findNet [lindex $ends 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "query: net [$net getName] has no driver"
}
