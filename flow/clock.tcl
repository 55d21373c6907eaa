# Clock-tree procedures of the clock tree stage (flow/cts.tcl) and the closing stage (flow/fix.tcl):
# arrivals, the free tree's taps, the flattening of small gated branches, and the balancing of
# branch heads against the registers of the free tree.

# latest rising arrival at a pin, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

# a tree buffer behind a clock gate
proc gated_buffer {inst} {
  global gated_cache
  set name [$inst getName]
  if {[info exists gated_cache($name)]} { return $gated_cache($name) }
  set result 0
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { set result 1 }
    if {[string match BUF* $master]} { set result [gated_buffer $driver] }
  }
  set gated_cache($name) $result
  return $result
}

# tree buffers outside the gated branches, with their output arrival
proc find_taps {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::taps {}
  foreach cell [get_cells -filter "ref_name=~BUF*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [string match clkbuf_memory* [$inst getName]] || [gated_buffer $inst]} continue
    lassign [$inst getLocation] x y
    set value [arrival [get_pins -of_objects $cell -filter "direction==output"]]
    if {$value ne ""} { lappend ::taps [list $inst $x $y $value] }
  }
}

# Moves a clock pin to the tree net nearest the target arrival, from a model of the pin's delay
# behind its net (a base and a slope for each um of wire), with nearer nets preferred.
# A net below the moved pin's own cell is never a tap for it, since that would close a loop.
proc move_to_tap {iterm target x y base slope} {
  set candidates {}
  foreach tap $::taps {
    lassign $tap inst tap_x tap_y tap_arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > 150} continue
    set score [expr {abs($tap_arrival + $base + $slope * $distance - $target) + 0.1 * $distance}]
    lappend candidates [list $inst $score $tap_arrival $distance]
  }
  set best ""
  foreach candidate [lsort -real -index 1 $candidates] {
    if {![below [lindex $candidate 0] [$iterm getInst]]} {
      set best $candidate
      break
    }
  }
  set net [[[lindex $best 0] findITerm Y] getNet]
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  return $best
}


# whether a tree cell is the given cell or lies below it
proc below {inst head} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$inst eq $head} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  error "clock: the tree above [$inst getName] is deeper than 64 cells"
}

# Registers on port paths: those that an input with a delay reaches, or that reach an output. Clocks,
# resets and the two case-analysis ports have no delay. The memories are timed apart.
proc port_register_pins {} {
  set excluded {rst_n presetn scan_en scan_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend excluded [get_full_name $source] }
  }
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $excluded} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set cell [get_cells $name]
    if {[get_property $cell ref_name] in [list $::data_ram $::pair_ram]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# The head of a register's branch: the clock gate above it, or else the tree buffer that drives it.
# Returns the head's clock input.
proc branch_head {iterm} {
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver findITerm CLK] }
    if {![string match BUF* $master]} { return "" }
    set iterm [$driver findITerm A]
    if {![gated_buffer $driver]} { return $iterm }
  }
}

# port-register arrivals by clock and by branch head: a dict clock -> head -> arrivals
proc port_branches {} {
  set result {}
  foreach pin [port_register_pins] {
    set head [branch_head [sta::sta_to_db_pin $pin]]
    set value [arrival $pin]
    set clocks [get_property $pin clocks]
    if {$head eq "" || $value eq "" || [llength $clocks] != 1} continue
    dict update result [get_property [lindex $clocks 0] name] heads { dict lappend heads $head $value }
  }
  return $result
}

proc average {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Aims each branch head's clock input at a target arrival, by the same model as the memory taps:
# the input is moved to the tree net whose arrival plus a base and a slope for each um of wire comes
# nearest the target, then moved again twice from the delay found behind the chosen net. The taps
# come in steps of 20 to 40 ps, so a head that ends early by more than the threshold gets a buffer
# in front of it. Moves is a list of {head-iterm sta-pin target}. The caller places the new buffers
# legally. Returns the number of delay buffers.
proc aim_heads {moves {buffer_master BUFx4_ASAP7_75t_R} {buffer_threshold 15}} {
  aim_passes $moves
  set block [ord::get_db_block]
  set index [llength [$block getInsts]]
  set buffered {}
  foreach move $moves {
    lassign $move head pin target
    if {[arrival $pin] eq ""} continue
    set early [expr {$target - [arrival $pin]}]
    if {$early <= $buffer_threshold} continue
    set inst [$head getInst]
    lassign [$inst getLocation] x y
    while {[$block findInst clkbuf_balance_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_balance_$index]
    set net [odb::dbNet_create $block clknet_balance_$index]
    $net setSigType CLOCK
    set tap_net [$head getNet]
    $head disconnect
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $head connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered [list $buffer $head $pin $target]
  }
  if {[llength $buffered]} { find_taps }
  return [llength $buffered]
}

proc aim_passes {moves} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach move $moves {
      lassign $move head pin target
      if {[arrival $pin] eq ""} {
        puts "clock: [get_full_name $pin] has no arrival and is left where it is"
        continue
      }
      set inst [$head getInst]
      lassign [$inst getLocation] x y
      set base 2.0
      if {$pass > 0 && [dict exists $chosen $head]} {
        lassign [dict get $chosen $head] tap_inst tap_arrival distance
        set base [expr {[arrival $pin] - $tap_arrival - 0.65 * $distance}]
      }
      # the head's own output is no tap
      set saved $::taps
      set ::taps [lsearch -all -inline -not -index 0 $::taps $inst]
      lassign [move_to_tap $head $target $x $y $base 0.65] tap_inst score tap_arrival distance
      set ::taps $saved
      dict set chosen $head [list $tap_inst $tap_arrival $distance]
    }
    find_taps
  }
}

# Gated branches and the leaves of the free tree end at different depths, and the tree builder
# balances them only coarsely. Each branch whose port registers arrive on average more than the
# tolerance after the median port register of its clock has its head's input aimed at its present
# arrival less the lateness (aim_heads). Early branches stay: aiming them later overshot in trials.
proc balance_port_branches {tolerance} {
  find_taps
  set moves {}
  dict for {clock heads} [port_branches] {
    set all [concat {*}[dict values $heads]]
    set reference [median $all]
    puts [format "clock: %s before balancing, %d port registers, %.1f / %.1f / %.1f ps (min / median / max)" $clock \
      [llength $all] [tcl::mathfunc::min {*}$all] $reference [tcl::mathfunc::max {*}$all]]
    dict for {head values} $heads {
      set late [expr {[average $values] - $reference}]
      if {$late <= $tolerance} continue
      set inst [$head getInst]
      set pin [get_pins "[$inst getName]/[[$head getMTerm] getName]"]
      if {[arrival $pin] eq ""} continue
      lappend moves [list $head $pin [expr {[arrival $pin] - $late}]]
      puts [format "clock: %s, %d port registers %.1f ps late" [$inst getName] [llength $values] $late]
    }
  }
  set buffers [aim_heads $moves]
  foreach move $moves {
    lassign $move head pin target
    set value [arrival $pin]
    if {$value ne ""} { set value [format %.1f $value] }
    puts "clock: [[$head getInst] getName] input at $value ps, aimed at [format %.1f $target] ps"
  }
  puts "clock: $buffers delay buffers in front of heads that came out early"
  dict for {clock heads} [port_branches] {
    set all [concat {*}[dict values $heads]]
    set mean [average $all]
    puts [format "clock: %s after balancing, %d port registers, %.1f / %.1f / %.1f ps (min / mean / max), %d branch heads moved" $clock \
      [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] [llength $moves]]
  }
}

# Branches whose port registers arrive on average more than the tolerance before the mean port
# register of their clock get delay buffers in front of their head, a few at a time and measured
# again after each round, since aiming them at later taps overshot in trials.
proc delay_early_branches {tolerance rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set index 0
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set added 0
    dict for {clock heads} [port_branches] {
      set mean [average [concat {*}[dict values $heads]]]
      dict for {head values} $heads {
        set early [expr {$mean - [average $values]}]
        if {$early <= $tolerance} continue
        set count [expr {max(1, int(($early - $tolerance / 2.0) / 20.0))}]
        set inst [$head getInst]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
          while {[$block findInst clkbuf_delay_$index] ne "NULL"} { incr index }
          set buffer [odb::dbInst_create $block $master clkbuf_delay_$index]
          set net [odb::dbNet_create $block clknet_delay_$index]
          $net setSigType CLOCK
          set tap_net [$head getNet]
          $head disconnect
          [$buffer findITerm A] connect $tap_net
          [$buffer findITerm Y] connect $net
          $head connect $net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr added
        }
        puts [format "clock: round %d, %s with %d port registers %.1f ps early, %d delay buffers" $round [$inst getName] \
          [llength $values] $early $count]
      }
    }
    incr total $added
    if {!$added} break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {clock heads} [port_branches] {
    set all [concat {*}[dict values $heads]]
    puts [format "clock: %s after delaying, %d port registers, %.1f / %.1f / %.1f ps (min / mean / max), %d delay buffers" $clock \
      [llength $all] [tcl::mathfunc::min {*}$all] [average $all] [tcl::mathfunc::max {*}$all] $total]
  }
}

# The tree builder gives every clock gate's output a tree of its own, a root buffer and two branch
# buffers of the root's strength at the least, even for a gate with one register. Below a gate with
# at most max_sinks registers that tree goes: its registers hang on the gate, which is sized for
# them, and its buffers and their nets are removed. Returns the flattened gates.
proc flatten_gated_branches {max_sinks} {
  set block [ord::get_db_block]
  set flattened {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    # the gate's tree: buffers with their output nets, and the sinks below them
    set buffers {}
    set nets {}
    set sinks {}
    set queue [list $gclk]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] && [regexp {^(clkbuf|clkload|delaybuf)} [$load getName]]} {
          lappend buffers $load
          set out [[$load findITerm Y] getNet]
          if {$out ne "NULL"} { lappend nets $out; lappend queue $out }
        } elseif {$net ne $gclk} {
          lappend sinks $iterm
        }
      }
    }
    if {![llength $buffers] || [llength $sinks] > $max_sinks} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gclk
    }
    foreach buffer $buffers { odb::dbInst_destroy $buffer }
    foreach net $nets { odb::dbNet_destroy $net }
    incr removed [llength $buffers]
    # The gate's net was the root of the removed tree and kept the builder's double-spacing rule.
    # Now a short leaf net, it takes the default rule: in the miss table, where 256 such nets lie
    # among the entries' compare logic, 98 of the router's 127 remaining markers lay on such nets.
    $gclk setNonDefaultRule NULL
    # drive for the registers now on the gate's own net
    set count [llength [$gclk getITerms]]
    set size [expr {$count <= 4 ? "x1" : $count <= 12 ? "x2" : $count <= 20 ? "x3" : $count <= 28 ? "x4" : "x5"}]
    set master [[$inst getMaster] getName]
    regsub {^ICGx[0-9]+} $master ICG$size master
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend flattened $inst
  }
  puts "clock: [llength $flattened] gated branches flattened, $removed tree buffers removed"
  return $flattened
}

# The size chosen by register count does not meet the clock slew bound where the registers lie
# spread: each flattened gate is sized up, one drive at a time, until the worst slew at its
# registers is at most the target (ps, slow corner, placement parasitics).
proc size_flattened {gates target} {
  set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set resized 0
  set worst 0.0
  foreach inst $gates {
    while 1 {
      set slew 0.0
      foreach pin [gate_sink_pins $inst] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      set master [[$inst getMaster] getName]
      regexp {^(ICGx[0-9p]+(DC)?)_(.*)$} $master -> size dc suffix
      set index [lsearch $sizes $size]
      if {$slew <= $target || $index < 0 || $index == [llength $sizes] - 1} break
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_$suffix]
      incr resized
    }
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "clock: %d size steps on flattened gates, worst register clock slew %.1f ps (target %.1f ps)" $resized $worst $target]
}

# the clock pins on a gate's output net
proc gate_sink_pins {inst} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]] -filter "direction==input"]
}

# Flattened gates lose their tree's delay, so their registers come out early. Each gate's input is
# aimed so that its registers arrive at the median arrival of the registers outside the flattened
# branches (aim_heads).
proc balance_flattened {gates} {
  find_taps
  set inside {}
  foreach inst $gates {
    foreach pin [gate_sink_pins $inst] { dict set inside [get_full_name $pin] 1 }
  }
  set others {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref in [list $::data_ram $::pair_ram] || [string match ICG* $ref]} continue
    if {[dict exists $inside [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value ne ""} { lappend others $value }
  }
  set reference [median $others]
  set moves {}
  set offsets {}
  foreach inst $gates {
    set values {}
    foreach pin [gate_sink_pins $inst] {
      set value [arrival $pin]
      if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} continue
    set late [expr {[average $values] - $reference}]
    lappend offsets $late
    set pin [get_pins "[$inst getName]/CLK"]
    if {[arrival $pin] eq ""} continue
    lappend moves [list [$inst findITerm CLK] $pin [expr {[arrival $pin] - $late}]]
  }
  puts [format "clock: %d flattened gates against a median of %.1f ps: %.1f to %.1f ps off before aiming" \
    [llength $moves] $reference [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set buffers [aim_heads $moves]
  set offsets {}
  foreach inst $gates {
    foreach pin [gate_sink_pins $inst] {
      set value [arrival $pin]
      if {$value ne ""} { lappend offsets [expr {$value - $reference}] }
    }
  }
  puts [format "clock: after aiming, %d registers behind flattened gates %.1f / %.1f / %.1f ps off the median (min / median / max), %d delay buffers" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [median $offsets] [tcl::mathfunc::max {*}$offsets] $buffers]
}
