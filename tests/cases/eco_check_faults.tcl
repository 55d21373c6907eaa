set eco_checks_procs_only 1
source scripts/eco_checks.tcl
set checks {supply macros clocks chains}
set base [read_database BASE_ODB]
set missed 0

# Every fault is planted in a fresh copy of the base, which must fail that fault's check alone.
proc fresh_eco {} {
  if {[info exists ::eco]} { odb::dbDatabase_destroy [$::eco getDataBase] }
  set ::eco [read_database BASE_ODB]
  return $::eco
}

proc spare_flop {index} {
  set names {}
  foreach inst [$::eco getInsts] {
    if {[string match spare_* [$inst getName]] && [is_scan_flop [$inst getMaster]]} { lappend names [$inst getName] }
  }
  set name [lindex [lsort -dictionary $names] $index]
  if {$name eq ""} { error "the base has no spare flop $index" }
  return [$::eco findInst $name]
}

# a leaf beside a flop's own, from a buffer on the same clock net
proc sibling_leaf {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set trunk [[[[driver $leaf] getInst] findITerm A] getNet]
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer [$inst getMaster]]} continue
    set net [output_net $inst Y]
    if {$net ne "NULL" && [$net getName] ne [$leaf getName]} { return $net }
  }
  error "no buffer beside the one that drives [$leaf getName]"
}

proc chain_flops {chain first count} {
  set flops [lrange [lindex [dict get [scan_chains $::eco] $chain] 0] $first [expr {$first + $count - 1}]]
  if {[llength $flops] < $count} { error "chain $chain has no flops $first to [expr {$first + $count - 1}]" }
  return [lmap name $flops { $::eco findInst $name }]
}

proc scan_input {flop} { [$flop findITerm SI] getNet }

proc reconnect {flop pin net} {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
}

proc expect_failure {fault failing} {
  set others {}
  foreach check $::checks {
    if {[catch {check_$check $::base $::eco} count]} {
      puts "MISSED $fault: check $check stopped with: $count"
      incr ::missed
      return
    }
    if {$check eq $failing && $count == 0} {
      puts "MISSED $fault: check $check passed"
      incr ::missed
      return
    }
    if {$check ne $failing && $count} { lappend others $check }
  }
  if {[llength $others]} {
    puts "MISSED $fault: it also failed $others"
    incr ::missed
    return
  }
  puts "caught $fault in check $failing"
}

proc expect_error {fault script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $fault: $message"
  } else {
    puts "MISSED $fault"
    incr ::missed
  }
}

# the base against an unmodified copy
fresh_eco
foreach check $checks {
  if {[check_$check $base $eco]} {
    puts "MISSED: check $check fails on the base against its own copy"
    incr missed
  }
}

# a macro moved by one micron
fresh_eco
set macro ""
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [$eco getDbUnitsPerMicron]}] $y
$macro setPlacementStatus FIRM
puts "fault: [$macro getName] moved east by 1 um"
expect_failure "moved macro" macros

# a supply via removed
fresh_eco
set swire [lindex [[$eco findNet VDD] getSWires] 0]
foreach box [$swire getWires] {
  if {[$box isVia] && [$box getTechVia] eq "NULL"} { set via $box; break }
}
puts "fault: VDD via [[$via getBlockVia] getName] at [$via xMin] [$via yMin] removed"
odb::dbSBox_destroy $via
expect_failure "removed supply via" supply

# a supply strap shifted by its own width
fresh_eco
set swire [lindex [[$eco findNet VSS] getSWires] 0]
foreach box [$swire getWires] {
  if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "M5"} {
    set strap $box
    break
  }
}
set width [expr {[$strap xMax] - [$strap xMin]}]
odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $width}] [$strap yMin] \
  [expr {[$strap xMax] + $width}] [$strap yMax] STRIPE
puts "fault: VSS strap on M5 at x [$strap xMin] shifted by $width"
odb::dbSBox_destroy $strap
expect_failure "shifted supply strap" supply

# a flop added on a spare flop's clock leaf
fresh_eco
set leaf [[[spare_flop 0] findITerm CLK] getNet]
set flop [odb::dbInst_create $eco [[$eco getDataBase] findMaster DFFHQNx1_ASAP7_75t_R] added_flop]
[$flop findITerm CLK] connect $leaf
puts "fault: added_flop clocked from [$leaf getName]"
expect_failure "flop added on a leaf" clocks

# a spare flop moved to a neighboring leaf
fresh_eco
set flop [spare_flop 1]
set leaf [sibling_leaf $flop]
reconnect $flop CLK $leaf
puts "fault: [$flop getName] clocked from [$leaf getName]"
expect_failure "spare flop on a neighboring leaf" clocks

# a spare flop moved to a new clock net behind an added buffer
fresh_eco
set flop [spare_flop 2]
set leaf [[$flop findITerm CLK] getNet]
set buffer [odb::dbInst_create $eco [[$eco getDataBase] findMaster BUFx2_ASAP7_75t_R] added_clock_buffer]
set branch [odb::dbNet_create $eco added_clock_net]
$branch setSigType CLOCK
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $branch
reconnect $flop CLK $branch
puts "fault: [$flop getName] clocked through added_clock_buffer from [$leaf getName]"
expect_failure "flop behind an added clock buffer" clocks

# a spare flop moved up the tree, onto the net that feeds its leaf buffer
fresh_eco
set flop [spare_flop 3]
set leaf_buffer [[driver [[$flop findITerm CLK] getNet]] getInst]
set trunk [[$leaf_buffer findITerm A] getNet]
reconnect $flop CLK $trunk
puts "fault: [$flop getName] clocked from [$trunk getName], ahead of [$leaf_buffer getName]"
expect_failure "flop on a trunk clock net" clocks

# two flops of a chain swapped: a, b, c, d becomes a, c, b, d
fresh_eco
lassign [chain_flops 0 10 3] earlier later next
set into_earlier [scan_input $earlier]
set into_later [scan_input $later]
reconnect $later SI $into_earlier
reconnect $earlier SI [scan_input $next]
reconnect $next SI $into_later
puts "fault: [$earlier getName] and [$later getName] swapped in chain 0"
expect_failure "swapped scan links" chains

# a flop taken out of a chain
fresh_eco
lassign [chain_flops 1 20 2] dropped next
reconnect $next SI [scan_input $dropped]
reconnect $dropped SI NULL
puts "fault: [$dropped getName] taken out of chain 1"
expect_failure "flop taken out of a chain" chains

# a flop added to a chain, with no clock
fresh_eco
lassign [chain_flops 2 30 1] next
set flop [odb::dbInst_create $eco [$next getMaster] added_scan_flop]
set link [odb::dbNet_create $eco added_scan_link]
reconnect $flop SI [scan_input $next]
[$flop findITerm QN] connect $link
reconnect $next SI $link
puts "fault: added_scan_flop spliced into chain 2 ahead of [$next getName]"
expect_failure "flop added to a chain" chains

# a database that is not there
set ::env(ECO_ODB) $::env(BASE_ODB).missing
expect_error "missing database" { read_database ECO_ODB }

if {$missed} {
  puts "eco_check_faults: FAIL, $missed missed"
  exit 1
}
puts "eco_check_faults: PASS, every fault was caught"
