# Each fault below is planted in a fresh copy of the ECO database and must fail its own check of
# scripts/eco_checks.tcl while the other checks pass. The script exits with 1 if one is missed.
set eco_checks_procs_only 1
source scripts/eco_checks.tcl
set checks {supply macros clocks chains}
set base [read_database BASE_ODB]
set missed 0

proc fresh_eco {} {
  if {[info exists ::eco]} { odb::dbDatabase_destroy [$::eco getDataBase] }
  set ::eco [read_database ECO_ODB]
  return $::eco
}

proc new_flop {index} {
  set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [new_flops $::base $::eco]] $index]
  if {$flop eq ""} { error "the ECO has no new flop $index" }
  return $flop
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

# the clean pair
fresh_eco
foreach check $checks {
  if {[check_$check $base $eco]} {
    puts "MISSED: check $check fails on the clean pair"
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

# a new flop moved to a new clock net behind an added buffer
fresh_eco
set flop [new_flop 0]
set clock [$flop findITerm CLK]
set leaf [$clock getNet]
set buffer [odb::dbInst_create $eco [[$eco getDataBase] findMaster BUFx2_ASAP7_75t_R] added_clock_buffer]
set branch [odb::dbNet_create $eco added_clock_net]
$branch setSigType CLOCK
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $branch
$clock disconnect
$clock connect $branch
puts "fault: [$flop getName] clocked through added_clock_buffer from [$leaf getName]"
expect_failure "flop behind an added clock buffer" clocks

# a new flop moved up the tree, onto the net that feeds its leaf buffer
fresh_eco
set flop [new_flop 1]
set clock [$flop findITerm CLK]
set leaf_buffer [[driver [$clock getNet]] getInst]
set trunk [[$leaf_buffer findITerm A] getNet]
$clock disconnect
$clock connect $trunk
puts "fault: [$flop getName] clocked from [$trunk getName], ahead of [$leaf_buffer getName]"
expect_failure "flop on a trunk clock net" clocks

# a new flop's scan input taken from its own data input
fresh_eco
set flop [new_flop 3]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm D] getNet]
puts "fault: [$flop getName] takes its scan input from its D net"
expect_failure "scan input off the chain" chains

# the base given as the ECO, and a database that is not there
expect_error "base as the ECO, clocks" { check_clocks $base $base }
expect_error "base as the ECO, chains" { check_chains $base $base }
set ::env(ECO_ODB) $::env(ECO_ODB).missing
expect_error "missing database" { read_database ECO_ODB }

if {$missed} {
  puts "eco_check_faults: FAIL, $missed missed"
  exit 1
}
puts "eco_check_faults: PASS, every fault was caught"
