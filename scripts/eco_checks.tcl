# Holds the ECO database (ECO_ODB) to the base revision's (BASE_ODB) where the sign-off's frozen
# check does not look. Every finding is printed and the script exits with 1 if there is any.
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

# a clock buffer or gate with loads, as opposed to the tree's dummy loads
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { return 1 }
  }
  return 0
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

proc new_flops {base eco} {
  set flops {}
  foreach inst [$eco getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [is_clock_gate [$inst getMaster]]} continue
    if {[$base findInst [$inst getName]] eq "NULL"} { lappend flops $inst }
  }
  return $flops
}

proc check_clocks {base eco} {
  begin_check clocks
  lassign [clock_network $base] base_nets base_cells
  lassign [clock_network $eco] eco_nets eco_cells
  puts "  base: [dict size $base_nets] clock nets, [dict size $base_cells] buffers, inverters and gates"
  puts "  ECO: [dict size $eco_nets] clock nets, [dict size $eco_cells] buffers, inverters and gates"

  # new flops, each on a leaf that a clock tree buffer drives in the base
  set flops [new_flops $base $eco]
  if {[llength $flops] == 0} { error "the ECO adds no flop" }
  set allowed {}
  set leaves {}
  foreach flop $flops {
    set name [$flop getName]
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      finding "new flop $name has no clock"
      continue
    }
    dict set allowed "$name/CLK" 1
    set leaf [$net getName]
    if {![dict exists $base_nets $leaf]} {
      finding "new flop $name is clocked by $leaf, which is no clock net of the base"
      continue
    }
    lassign [dict get $base_nets $leaf] source loads
    if {![dict exists $base_cells $source] || ![is_buffer [[$base findInst $source] getMaster]]} {
      finding "new flop $name is clocked by $leaf, which no clock tree buffer drives in the base"
      continue
    }
    set branches 0
    foreach pin $loads {
      set cell [string range $pin 0 [string last / $pin]-1]
      if {[dict exists $base_cells $cell] && [drives_loads [$base findInst $cell]]} { incr branches }
    }
    if {$branches} {
      finding "new flop $name is clocked by $leaf, which feeds $branches clock buffers or gates in the base and is no leaf"
      continue
    }
    dict lappend leaves $leaf $name
  }
  dict for {leaf names} $leaves {
    set source [lindex [dict get $base_nets $leaf] 0]
    puts "  [llength $names] new flops on $leaf, driven by $source ([dict get $base_cells $source])"
  }

  # the network itself: the same cells, nets, drivers and loads, but for the new flops
  dict for {name master} $eco_cells {
    if {![dict exists $base_cells $name]} { finding "clock cell $name ($master) is new" }
  }
  dict for {name master} $base_cells {
    if {![dict exists $eco_cells $name]} { finding "clock cell $name ($master) is gone" }
  }
  foreach inst [$eco getInsts] {
    if {[is_clock_gate [$inst getMaster]] && [$base findInst [$inst getName]] eq "NULL"} {
      finding "clock gate [$inst getName] is new"
    }
  }
  dict for {net entry} $eco_nets {
    lassign $entry source loads
    if {![dict exists $base_nets $net]} {
      finding "clock net $net, driven by $source, is new"
      continue
    }
    lassign [dict get $base_nets $net] base_source base_loads
    if {$source ne $base_source} { finding "clock net $net is driven by $source, was $base_source" }
    lassign [list_difference $base_loads $loads] removed added
    foreach pin $removed { finding "$pin left clock net $net" }
    foreach pin $added {
      if {![dict exists $allowed $pin]} { finding "$pin joined clock net $net" }
    }
  }
  dict for {net entry} $base_nets {
    if {![dict exists $eco_nets $net]} { finding "clock net $net is gone" }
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

# the instance that drives a net, through buffers and inverters
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "nothing"}]
    }
    set inst [$iterm getInst]
    if {![is_buffer [$inst getMaster]]} { return [list [$inst getName] [[$iterm getMTerm] getName]] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "nothing" }
  }
  return "nothing"
}

proc check_chains {base eco} {
  begin_check chains
  set base_chains [scan_chains $base]
  set eco_chains [scan_chains $eco]
  set base_members {}
  dict for {chain entry} $base_chains {
    lassign $entry flops problem
    if {$problem ne ""} { finding "base chain $chain: $problem" }
    foreach name $flops { dict set base_members $name $chain }
  }
  set eco_members {}
  set new_names {}
  foreach flop [new_flops $base $eco] {
    if {[is_scan_flop [$flop getMaster]]} {
      dict set new_names [$flop getName] 1
    } else {
      finding "new flop [$flop getName] ([[$flop getMaster] getName]) is no scan flop"
    }
  }
  if {[dict size $new_names] == 0} { error "the ECO adds no scan flop" }

  # every chain ends at its own scan_out, and keeps its old flops in their order
  dict for {chain entry} $eco_chains {
    lassign $entry flops problem
    if {$problem ne ""} { finding "chain $chain: $problem" }
    set old {}
    set added 0
    foreach name $flops {
      dict set eco_members $name $chain
      if {[dict exists $new_names $name]} {
        incr added
      } else {
        lappend old $name
      }
    }
    set base_flops [lindex [dict get $base_chains $chain] 0]
    puts "  chain $chain: [llength $base_flops] flops in the base, [llength $flops] in the ECO, $added new"
    if {$problem eq "" && $old ne $base_flops} {
      finding "chain $chain does not hold the base's flops in the base's order"
    }
  }

  # each new flop: on a chain, its scan input from a chained base flop or a new flop, and its
  # scan enable on a net that already enabled base flops
  dict for {name unused} $new_names {
    set flop [$eco findInst $name]
    if {![dict exists $eco_members $name]} { finding "new flop $name is on no chain" }
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      finding "new flop $name has no scan input"
    } else {
      lassign [source_through_buffers $net] source pin
      if {$pin ne "QN" || (![dict exists $new_names $source] && ![dict exists $base_members $source])} {
        finding "new flop $name takes its scan input from $source $pin, not from a chained flop"
      } elseif {[dict exists $base_members $source]} {
        puts "  new flop $name follows $source of base chain [dict get $base_members $source]"
      }
    }
    set enable [[$flop findITerm SE] getNet]
    set base_enable [expr {$enable eq "NULL" ? "NULL" : [$base findNet [$enable getName]]}]
    set enables 0
    if {$base_enable ne "NULL"} {
      foreach iterm [$base_enable getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop [[$iterm getInst] getMaster]]} { incr enables }
      }
    }
    if {$enables == 0} { finding "new flop $name has its scan enable on no scan enable net of the base" }
  }
  puts "  [dict size $new_names] new scan flops, [dict size $base_members] chained flops in the base"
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
