# scan flops and chains, by odb

# The synchronizer flops that synthesis lists stay plain flops off the chains, because a scan path
# into a first stage would break the synchronizer and a chain must never end on one. A listed flop
# that is missing or not a flop stops the swap, since it would be swapped or left off unseen.
proc read_synchronizer_flops {file} {
  set block [ord::get_db_block]
  set flops {}
  foreach line [split [string trim [read [open $file]]] "\n"] {
    set name [string map {[ \\[ ] \\]} $line]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan: synchronizer flop $name is not in the netlist" }
    set master [$inst getMaster]
    if {![$master isSequential] || ![string match *DFF* [$master getName]]} {
      error "scan: synchronizer flop $name is not a flop ([$master getName])"
    }
    dict set flops $name 1
  }
  if {![dict size $flops]} { error "scan: $file lists no synchronizer flop" }
  return $flops
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[dict exists $::synchronizer_flops $name]} continue
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# the clock port that reaches a register, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Flops of one clock net (one gate's leaf) stay together, groups in order of their mean y, so that
# few links cross between gated and free branches of the tree, whose skew makes hold repairs.
proc clock_groups {items order} {
  set groups {}
  foreach item $items {
    dict lappend groups [[[lindex $item 2] findITerm CLK] getNet] $item
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach item $members { incr sum [lindex $item 1] }
    lappend ranked [list [expr {$sum / [llength $members]}] [lsort -integer $order -index 1 $members]]
  }
  set ordered {}
  foreach group [lsort -integer $order -index 0 $ranked] { lappend ordered {*}[lindex $group 1] }
  return $ordered
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc connect_port {block port iterm} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    set driver_inst ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver_inst [$other getInst] } }
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      if {$driver_inst ne ""} { odb::dbInst_destroy $driver_inst }
      odb::dbNet_destroy $net
    }
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_chain"]
    $bterm connect $net
  }
  $iterm connect $net
}

# Chains 0 to 7 hold the clk flops, cut into eight strips from west to east. Each chain runs north up
# the west half of its strip and back south down the east half, so that both its ends lie near the
# scan pins on the south edge. Chain 8 holds the pclk flops. SDFH has only QN, so every link inverts.
proc stitch_scan_chains {core_chains} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
  set core [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]
  set apb [expr {[dict exists $domains pclk] ? [dict get $domains pclk] : {}}]
  foreach source [dict keys $domains] {
    if {$source ni {clk pclk}} { error "scan: [llength [dict get $domains $source]] flops have no clock port ($source)" }
  }

  set placed {}
  foreach inst $core {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [clock_groups [lrange $strip 0 [expr {$half - 1}]] -increasing]
    set south [clock_groups [lrange $strip $half end] -decreasing]
    lappend chains [lmap item [concat $north $south] {lindex $item 2}]
  }
  set placed {}
  foreach inst $apb {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  lappend chains [lmap item [lsort -integer -index 0 $placed] {lindex $item 2}]

  set index 0
  foreach chain $chains {
    if {![llength $chain]} { error "scan: chain $index is empty" }
    set previous ""
    foreach inst $chain {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      if {$previous eq ""} {
        connect_port $block "scan_in\[$index\]" $input
      } else {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$previous getName].scan"]
          [$previous findITerm QN] connect $net
        }
        $input connect $net
      }
      set previous $inst
    }
    set tail [$previous findITerm QN]
    if {[$tail getNet] eq "NULL"} {
      connect_port $block "scan_out\[$index\]" $tail
    } else {
      set bterm [$block findBTerm "scan_out\[$index\]"]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set driver_inst ""
        foreach other [$old getITerms] { if {[$other isOutputSignal]} { set driver_inst [$other getInst] } else { incr loads } }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
          if {$driver_inst ne ""} { odb::dbInst_destroy $driver_inst }
          odb::dbNet_destroy $old
        }
      }
      $bterm connect [$tail getNet]
    }
    puts "scan: chain $index has [llength $chain] flops"
    incr index
  }
}

# A buffer tree by location for a net with hundreds of loads (scan enable, resets, selects),
# because the resizer strings such a net into a chain of buffers, 25 deep on the synchronized core
# reset. Loads are cut into groups of at most fanout, column by column, and each group gets a
# buffer at its centre.
proc buffer_by_location {net_name fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend placed [list $x $y $iterm]
    }
    set groups [expr {int(ceil([llength $placed] / double($fanout)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set placed [lsort -integer -index 0 $placed]
    set next {}
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lsort -integer -index 1 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
        set group [lrange $strip $start [expr {$start + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $group { incr sum_x [lindex $item 0]; incr sum_y [lindex $item 1] }
        set name "${net_name}_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr index
      }
    }
    puts "buffer_by_location: $net_name level $level, $index buffers"
    set loads $next
    incr level
  }
}

proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk GCLK}} { return 1 }
  }
  return 0
}

proc buffer_high_fanout {limit fanout master_name} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [clock_net $net]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > $limit} { lappend nets [$net getName] }
  }
  foreach name $nets { buffer_by_location $name $fanout $master_name }
  puts "buffer_high_fanout: [llength $nets] nets over $limit loads"
}

# the flops of a chain in order, from its scan input, through any buffers on the links
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { lappend next $inst }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} { error "scan: chain $index forks at [[lindex $next 0] getName]" }
    if {![llength $next]} break
    set net [[[lindex $next 0] findITerm QN] getNet]
    lappend flops [lindex $next 0]
  }
  return $flops
}

# Once the tree is built, each core chain keeps its flops and both ends and is linked again leaf by
# leaf (clock_groups on the leaf nets), because the links between leaves are the ones that need hold
# buffers. Buffers left without a load on the old links are removed.
proc restitch_by_leaf {core_chains} {
  set block [ord::get_db_block]
  set relinked 0
  for {set index 0} {$index < $core_chains} {incr index} {
    set flops [chain_flops $index]
    set previous {}
    set last ""
    foreach inst $flops {
      if {$last ne ""} { dict set previous [$inst getName] $last }
      set last $inst
    }
    set placed {}
    foreach inst [lrange $flops 1 end-1] {
      lassign [$inst getLocation] x y
      lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set north [clock_groups [lrange $placed 0 [expr {$half - 1}]] -increasing]
    set south [clock_groups [lrange $placed $half end] -decreasing]
    set order [concat [lindex $flops 0] [lmap item [concat $north $south] {lindex $item 2}] [lindex $flops end]]
    set last ""
    foreach inst $order {
      if {$last ne "" && [dict get $previous [$inst getName]] ne $last} {
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$last getName].scan"]
          [$last findITerm QN] connect $net
        }
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        incr relinked
      }
      set last $inst
    }
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr found
    }
    incr removed $found
  }
  puts "scan: $relinked links made again by leaf, $removed unloaded buffers removed"
}
