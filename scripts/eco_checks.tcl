set clock_ports {clk pclk}

proc read_database {variable} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
  set path $::env($variable)
  if {![file exists $path]} { error "$variable: $path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$variable: $path holds no block" }
  return [$chip getBlock]
}

# findings of one check, the first few printed
proc finding {text} {
  incr ::findings
  if {$::findings <= 12} { puts "  FAIL $text" }
}

proc begin_check {name} {
  set ::findings 0
  puts "== $name"
}

proc end_check {name} {
  if {$::findings > 12} { puts "  ... [expr {$::findings - 12}] more" }
  if {$::findings} {
    puts "$name: FAIL, $::findings findings"
  } else {
    puts "$name: PASS"
  }
  return $::findings
}

proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc is_clock_gate {master} { string match ICG* [$master getName] }
proc is_scan_flop {master} { regexp {^SDF[HL]x} [$master getName] }

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# supply wiring

proc supply_shapes {block} {
  set shapes {}
  set vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set list {}
    foreach swire [$net getSWires] {
      set type [$swire getWireType]
      foreach box [$swire getWires] {
        set place "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            dict set vias [$via getName] $via
          }
          lappend list "$type via [$via getName] $place"
        } else {
          lappend list "$type [[$box getTechLayer] getName] [$box getWireShapeType] $place"
        }
      }
    }
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend list "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  set definitions {}
  dict for {name via} $vias {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict set definitions $name [lsort $boxes]
  }
  return [list $shapes $definitions]
}

# Both lists are sorted, so one pass finds what each holds alone.
proc list_difference {left right} {
  set only_left {}
  set only_right {}
  set i 0
  set j 0
  while {$i < [llength $left] || $j < [llength $right]} {
    set a [lindex $left $i]
    set b [lindex $right $j]
    if {$i < [llength $left] && $j < [llength $right] && $a eq $b} {
      incr i
      incr j
    } elseif {$j >= [llength $right] || ($i < [llength $left] && [string compare $a $b] < 0)} {
      lappend only_left $a
      incr i
    } else {
      lappend only_right $b
      incr j
    }
  }
  return [list $only_left $only_right]
}

proc check_supply {base eco} {
  begin_check supply
  lassign [supply_shapes $base] base_shapes base_vias
  lassign [supply_shapes $eco] eco_shapes eco_vias
  if {[dict size $base_shapes] == 0} { error "the base has no power or ground net" }
  foreach name [lsort -unique [concat [dict keys $base_shapes] [dict keys $eco_shapes]]] {
    if {![dict exists $eco_shapes $name]} {
      finding "supply net $name is missing from the ECO"
      continue
    }
    if {![dict exists $base_shapes $name]} {
      finding "supply net $name is new in the ECO"
      continue
    }
    set before [dict get $base_shapes $name]
    set after [dict get $eco_shapes $name]
    set via_count [llength [lsearch -all -glob $before "* via *"]]
    puts "  $name: [llength $before] shapes in the base ($via_count vias), [llength $after] in the ECO"
    if {[llength $before] == 0} { finding "supply net $name has no special wiring in the base" }
    lassign [list_difference $before $after] removed added
    foreach shape $removed { finding "$name lost: $shape" }
    foreach shape $added { finding "$name gained: $shape" }
  }
  dict for {name boxes} $eco_vias {
    if {![dict exists $base_vias $name]} {
      finding "via $name of the ECO's supply wiring is not defined in the base"
    } elseif {[dict get $base_vias $name] ne $boxes} {
      finding "via $name is defined differently in the ECO"
    }
  }
  puts "  [dict size $base_vias] via definitions compared"
  return [end_check supply]
}

# macros

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set places [$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $places
}

proc check_macros {base eco} {
  begin_check macros
  set before [macro_places $base]
  set after [macro_places $eco]
  if {[dict size $before] == 0} { error "the base has no macro" }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      finding "$name is missing from the ECO"
    } elseif {[dict get $after $name] ne $place} {
      finding "$name was {$place}, is {[dict get $after $name]}"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} { finding "$name is a new macro" }
  }
  puts "  [dict size $before] macros in the base, [dict size $after] in the ECO"
  return [end_check macros]
}

# clock network: every net reached from the clock ports through buffers, inverters and clock
# gates, with those cells and the pins that each net reaches

proc clock_network {block} {
  set nets {}
  set cells {}
  set pending {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "[$block getName] has no clock port $port" }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      lappend loads "[$inst getName]/$pin"
      if {[is_buffer $master] && $pin eq "A"} {
        set next [output_net $inst Y]
      } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
        set next [output_net $inst GCLK]
      } else {
        continue
      }
      dict set cells [$inst getName] [$master getName]
      if {$next ne "NULL"} { lappend pending $next }
    }
    set source [driver $net]
    set source [expr {$source eq "NULL" ? "port" : [[$source getInst] getName]}]
    dict set nets $name [list $source [lsort $loads]]
  }
  return [list $nets $cells]
}

# the clock net of each pin that a clock net reaches
proc clock_pins {nets} {
  set pins {}
  dict for {net entry} $nets {
    foreach pin [lindex $entry 1] { dict set pins $pin $net }
  }
  return $pins
}

# clock network against the base's, load by load
proc check_clocks {base eco} {
  begin_check clocks
  lassign [clock_network $base] base_nets base_cells
  lassign [clock_network $eco] eco_nets eco_cells
  set base_pins [clock_pins $base_nets]
  set eco_pins [clock_pins $eco_nets]
  puts "  base: [dict size $base_nets] clock nets, [dict size $base_cells] buffers, inverters and gates, [dict size $base_pins] loads"
  puts "  ECO: [dict size $eco_nets] clock nets, [dict size $eco_cells] buffers, inverters and gates, [dict size $eco_pins] loads"

  # buffers, inverters and gates
  dict for {name master} $eco_cells {
    if {![dict exists $base_cells $name]} { finding "clock cell $name ($master) is new" }
  }
  dict for {name master} $base_cells {
    if {![dict exists $eco_cells $name]} { finding "clock cell $name ($master) is gone" }
  }

  # nets and their drivers
  dict for {net entry} $eco_nets {
    set source [lindex $entry 0]
    if {![dict exists $base_nets $net]} {
      finding "clock net $net, driven by $source, is new"
      continue
    }
    set base_source [lindex [dict get $base_nets $net] 0]
    if {$source ne $base_source} { finding "clock net $net is driven by $source, was $base_source" }
  }
  dict for {net entry} $base_nets {
    if {![dict exists $eco_nets $net]} { finding "clock net $net is gone" }
  }

  # loads
  dict for {pin net} $eco_pins {
    if {![dict exists $base_pins $pin]} {
      finding "$pin is a new load on clock net $net"
    } elseif {[dict get $base_pins $pin] ne $net} {
      finding "$pin moved from clock net [dict get $base_pins $pin] to $net"
    }
  }
  dict for {pin net} $base_pins {
    if {![dict exists $eco_pins $pin]} { finding "$pin left clock net $net" }
  }
  return [end_check clocks]
}

# scan chains, traced from scan_in[i] through buffers and inverters to scan_out[i]

proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[is_buffer $master] && $pin eq "A"} {
        set next [output_net $inst Y]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { return [list {} "scan_in\[$chain\] is missing or open"] }
  set net [$start getNet]
  set flops {}
  set on_chain {}
  while {1} {
    set found [scan_successors $net]
    set where [expr {[llength $flops] ? "flop [lindex $flops end]" : "scan_in\[$chain\]"}]
    if {[llength $found] == 0} { return [list $flops "$where reaches no scan input and no scan output"] }
    if {[llength $found] > 1} {
      return [list $flops "$where reaches [llength $found] scan inputs and outputs: [join $found {, }]"]
    }
    lassign [lindex $found 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} { return [list $flops "$where ends at $name"] }
      return [list $flops ""]
    }
    if {[dict exists $on_chain $name]} { return [list $flops "the chain loops back to $name"] }
    dict set on_chain $name 1
    lappend flops $name
    set net [output_net [$block findInst $name] QN]
    if {$net eq "NULL"} { return [list $flops "flop $name has no QN net"] }
  }
}

proc scan_chains {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr count }
  }
  if {$count == 0} { error "[$block getName] has no scan_in port" }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set chains $chain [trace_chain $block $chain]
  }
  return $chains
}

# a chain's flop by position, or its scan output past the end
proc chain_link {flops index chain} {
  expr {$index < [llength $flops] ? [lindex $flops $index] : "scan_out\[$chain\]"}
}

proc check_chains {base eco} {
  begin_check chains
  set base_chains [scan_chains $base]
  set eco_chains [scan_chains $eco]
  set flop_count 0
  foreach chain [lsort -integer -unique [concat [dict keys $base_chains] [dict keys $eco_chains]]] {
    if {![dict exists $eco_chains $chain]} {
      finding "chain $chain is missing from the ECO"
      continue
    }
    if {![dict exists $base_chains $chain]} {
      finding "chain $chain is new in the ECO"
      continue
    }
    lassign [dict get $base_chains $chain] base_flops base_problem
    lassign [dict get $eco_chains $chain] flops problem
    incr flop_count [llength $base_flops]
    puts "  chain $chain: [llength $base_flops] flops in the base, [llength $flops] in the ECO"
    if {$base_problem ne ""} { finding "base chain $chain: $base_problem" }
    if {$problem ne ""} {
      finding "chain $chain: $problem"
      continue
    }
    if {$flops eq $base_flops} continue
    for {set index 0} {[lindex $flops $index] eq [lindex $base_flops $index]} {incr index} {}
    set missing [llength [lmap name $base_flops { if {$name in $flops} continue; set name }]]
    set added [llength [lmap name $flops { if {$name in $base_flops} continue; set name }]]
    finding "chain $chain differs from the base at flop [expr {$index + 1}]: [chain_link $base_flops $index $chain]\
      in the base, [chain_link $flops $index $chain] in the ECO ($added new to the chain, $missing gone from it)"
  }
  puts "  $flop_count chained flops in the base"
  return [end_check chains]
}

# Sourced with eco_checks_procs_only set, the file only defines the checks.
if {![info exists eco_checks_procs_only]} {
  if {[catch {
    set base [read_database BASE_ODB]
    set eco [read_database ECO_ODB]
    puts "base $::env(BASE_ODB): [llength [$base getInsts]] instances"
    puts "ECO $::env(ECO_ODB): [llength [$eco getInsts]] instances"
    set failed {}
    foreach check {supply macros clocks chains} {
      if {[check_$check $base $eco]} { lappend failed $check }
    }
  } message]} {
    puts "eco_checks: FAIL, $message"
    exit 1
  }
  if {[llength $failed]} {
    puts "eco_checks: FAIL in $failed"
    exit 1
  }
  puts "eco_checks: PASS"
}
