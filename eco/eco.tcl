source flow/setup.tcl
source flow/query.tcl
source eco/eco_util.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : ""}]
if {$start_spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

proc fail {message} { error "eco: $message" }

proc report_slacks {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# every net's pins, to find the nets that the edits change
proc net_snapshot {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc cell_snapshot {} {
  set result {}
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

report_slacks "on the base revision's database"
set before [net_snapshot]
set cells_before [cell_snapshot]
# A placed database, with no SPEF, judges the edits on the placement estimate and is not routed.
set routed [expr {$start_spef ne ""}]

# Spares of the base revision, taken in index order within their group and type. An input leaves
# its tie net when it is connected, and the gate keeps its dont_touch.
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "net $name exists" }
  lappend ::new_nets $net
  return $net
}

set used {}
proc take_spare {group type} {
  for {set index 0} {1} {incr index} {
    set name "spare_${group}_${type}_$index"
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no spare $type left in group $group" }
    if {![dict exists $::used $name]} break
  }
  dict set ::used $name 1
  return $inst
}

proc connect_spare {inst connections} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch $touch
}

# a spare gate of a group driving a new net eco_NAME_net
proc gate {group type name args} {
  set output [new_net eco_${name}_net]
  connect_spare [take_spare $group $type] [concat $args [list Y $output]]
  return $output
}

# the loads of a net move to another net, but for the pins named
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep $iterm] >= 0} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# registers that the change reads
set valid_n [pin_net [flop_named {reg_valid$_*}] QN]
set write_n [pin_net [flop_named {reg_write$_*}] QN]
set address_n [register_qn reg_address 0 11]
set write_data_n [register_qn reg_write_data 0 7]
set table_n [register_qn l5_key 24 31]
set estimate_n [register_qn l5_candidate_estimate 0 3]
set counts_n [register_qn l5_victim_counts 0 15]

# The core reset as the register file sees it: the second stage of the core reset synchronizer,
# found through the buffers and inverter after the first, drives a buffer tree of the inverted reset.
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      lappend loads {*}[through_buffers [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set first_stage [flop_named u_core_reset.stage_reg]
set second_stage {}
foreach iterm [through_buffers [pin_net $first_stage QN]] {
  if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
    lappend second_stage [$iterm getInst]
  }
}
if {[llength $second_stage] != 1} { fail "the core reset synchronizer has [llength $second_stage] second stages" }
set reset_tree {}
proc reset_tree_nets {net} {
  lappend ::reset_tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { reset_tree_nets [pin_net $inst Y] }
  }
}
reset_tree_nets [pin_net [lindex $second_stage 0] QN]

set compare [admission_compare_end]
set compare_driver [net_driver $compare]
puts "eco: the admission compare ends in net [$compare getName], driven by [$compare_driver getName] ([[$compare_driver getMaster] getName])"
# A repair buffer on the compare's end also has the compare's whole support, so the query names the
# buffer's output, while the net in front of the buffer can keep loads of its own (on the current
# tree's base, place3362 drives ten of them and u_admit.compare still drives a NAND2). The join
# goes in front of every such buffer, so that it drives every load of the compare.
while {[string match BUF* [[$compare_driver getMaster] getName]]} {
  set compare [pin_net $compare_driver A]
  set compare_driver [net_driver $compare]
  puts "eco: the join goes in front of the buffer, on net [$compare getName], driven by [$compare_driver getName] ([[$compare_driver getMaster] getName])"
}

# TIE_LIMIT: the eight spare flops, each holding through the OAI22 in front of it, since no clock
# gate may be added

# address decode, the control block's words 0 (SLICE_ID) and 5 (TIE_LIMIT)
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set upper_zero [gate limit AND5x1 upper_zero A $a11 B $a10 C $a9 D $a8 E $a7]
set lower_zero [gate limit AND4x1 lower_zero A $a6 B $a5 C $a1 D $a0]
set word_4_2 [gate limit NOR2x1 word_4_2 A $a4 B $a2]
set word_5 [gate limit AND4x1 word_5 A $upper_zero B $lower_zero C $word_4_2 D $a3]
set word_0 [gate limit AND5x1 word_0 A $upper_zero B $lower_zero C $a4 D $a3 E $a2]
set valid [gate limit INVx1 valid A $valid_n]
set write [gate limit INVx1 write A $write_n]
set read_5 [gate limit AND2x2 read_5 A $word_5 B $valid]
set read_5_n [gate limit NAND2x1 read_5_n A $word_5 B $valid]
set read_0 [gate limit AND2x2 read_0 A $word_0 B $valid]
set read_0_n [gate limit NAND2x1 read_0_n A $word_0 B $valid]
set write_limit [gate limit AND2x2 write_limit A $read_5 B $write]
set write_limit_n [gate limit NAND2x1 write_limit_n A $read_5 B $write]

# the reset tree's net nearest the register file's write data
lassign [centre_of [register_flops reg_write_data 0 7]] anchor_x anchor_y
set best {}
foreach net $reset_tree {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
}
set reset_n [lindex $best 1]
puts "eco: reset taken from net [$reset_n getName], [expr {[lindex $best 0] / 1000.0}] um from the write data"
set load_n [gate limit OR2x2 load_n A $write_limit_n B $reset_n]
set keep_n [gate limit OR2x2 keep_n A $write_limit B $reset_n]

set limit_n {}
set tie_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [take_spare limit SDFHx1]
  set d [new_net "eco_tie_limit_d_$bit"]
  connect_spare $flop [list D $d]
  connect_spare [take_spare limit OAI22x1] [list A1 $load_n A2 [lindex $write_data_n $bit] B1 $keep_n B2 [pin_net $flop QN] Y $d]
  lappend limit_n [pin_net $flop QN]
  lappend tie_flops $flop
}
puts "eco: TIE_LIMIT bits 0 to 7 in [join [lmap flop $tie_flops {$flop getName}] {, }]"

# read-back: bits 7:0 of word 5, SLICE_ID bit 0 cleared and bit 1 set, and no error on word 5.
# Each limit bit's inverter stands by its flop and drives the long wire to the table compare.
set limit {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend limit [gate limit INVx3 "tie_limit_$bit" A [lindex $limit_n $bit]]
}
proc insert_at_d {flop type name args} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set new [new_net eco_${name}_net]
  $d disconnect
  $d connect $new
  set connections {}
  foreach {pin net} $args { lappend connections $pin [expr {$net eq "OLD" ? $old : $net}] }
  connect_spare [take_spare readback $type] [concat $connections [list Y $new]]
}
insert_at_d [flop_named {u_apb_bridge.read_hold[0]$_*}] AO22x1 read_hold_d0 \
  A1 OLD A2 $read_0_n B1 $read_5 B2 [lindex $limit 0]
insert_at_d [flop_named {u_apb_bridge.read_hold[1]$_*}] AO211x2 read_hold_d1 \
  A1 $read_5 A2 [lindex $limit 1] B OLD C $read_0
for {set bit 2} {$bit < 8} {incr bit} {
  insert_at_d [flop_named "u_apb_bridge.read_hold\[$bit\]\$_*"] AO21x1 "read_hold_d$bit" \
    A1 $read_5 A2 [lindex $limit $bit] B OLD
}
insert_at_d [flop_named {u_apb_bridge.error_hold$_*}] AND2x2 error_hold_d A OLD B $read_5_n

# Tie term: the table at or below the limit, and the estimate equal to one of the four counters
# (with no counter below it, that counter is the minimum). The table is greater where its inverted
# bit is 0 and the limit's bit is 0, and the bits are the same where the inverted table bit
# differs from the limit's bit.
set greater {}
set same {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend greater [gate table NOR2x1 "table_greater_$bit" A [lindex $table_n $bit] B [lindex $limit $bit]]
  if {$bit == 0} {
    lappend same {}
  } else {
    lappend same [gate table XOR2x1 "table_same_$bit" A [lindex $table_n $bit] B [lindex $limit $bit]]
  }
}
proc pair_tree {greater same level} {
  set next_greater {}
  set next_same {}
  for {set bit 0} {$bit < [llength $greater]} {incr bit 2} {
    set low [expr {$bit / 2}]
    lappend next_greater [gate table AO21x1 "table_greater_${level}_$low" \
      A1 [lindex $same [expr {$bit + 1}]] A2 [lindex $greater $bit] B [lindex $greater [expr {$bit + 1}]]]
    if {$bit > 0} {
      lappend next_same [gate table AND2x2 "table_same_${level}_$low" A [lindex $same [expr {$bit + 1}]] B [lindex $same $bit]]
    } else {
      lappend next_same {}
    }
  }
  return [list $next_greater $next_same]
}
lassign [pair_tree $greater $same 1] greater same
lassign [pair_tree $greater $same 2] greater same
set within_limit [gate table AOI21x1 within_limit A1 [lindex $same 1] A2 [lindex $greater 0] B [lindex $greater 1]]
set within_limit [gate table BUFx4f within_limit_buffer A $within_limit]

# The estimate reaches the four rows' compares through a buffer by its register, and each row's
# compares stand by its counter, so that the loop's start registers see one more pin each.
set estimate {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend estimate [gate estimate BUFx2 "estimate_$bit" A [lindex $estimate_n $bit]]
}
set level {}
for {set row 0} {$row < 4} {incr row} {
  set bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend bits [gate row$row XNOR2x1 "level_${row}_$bit" \
      A [lindex $estimate $bit] B [lindex $counts_n [expr {4 * $row + $bit}]]]
  }
  lappend level [gate equal AND4x1 "level_$row" A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]
}
set equal [gate equal OR4x1 equal A [lindex $level 0] B [lindex $level 1] C [lindex $level 2] D [lindex $level 3]]

# the tie term joins the compare's end, ahead of every load it had
set admit_compare [new_net eco_admit_compare_net]
set join [take_spare join AO21x1]
connect_spare $join [list A1 $equal A2 $within_limit B $compare Y $admit_compare]
move_loads $compare $admit_compare [list [$join findITerm B]]
# From the join back to the compare's logic, through any buffers, each net must drive one pin
# alone (the join or the next buffer), or some of the compare's loads miss the tie term.
set net $compare
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {[llength $loads] != 1} { error "eco: net [$net getName] in front of the join drives [join $loads {, }]" }
  set driver [net_driver $net]
  if {![string match BUF* [[$driver getMaster] getName]]} break
  set net [pin_net $driver A]
}
global_connect
puts "eco: [dict size $used] spares connected, [llength $new_nets] nets added"

# Timing of every old net on its extraction and of each new net on a wire load from its bounding
# box: a SPEF read after a placement estimate leaves the nets that it does not hold with their
# pins' load alone. The load per micron is that of the compare's result in the first routing of
# the ECO revision (27.4 fF over a 133 um box).
set wire_ff_per_um [expr {$start_spef eq "" ? 0 : [setting ECO_WIRE_FF_PER_UM 0.21]}]
if {$start_spef eq ""} { estimate_parasitics -placement }
set long_nets {}
foreach net $new_nets {
  set box_um [expr {max([pin_span $net], 0) / 1000.0}]
  set_load [expr {$wire_ff_per_um * $box_um}] [get_nets [$net getName]]
  if {$box_um > 40} { lappend long_nets [format "%s %.0f um" [$net getName] $box_um] }
}
puts "eco: new nets over 40 um: [join $long_nets {, }]"
report_slacks "after the edits, new nets estimated"
report_checks -path_delay max -through [get_pins [$join getName]/Y] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins [$join getName]/A2] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins [$join getName]/A1] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to [get_pins [lmap flop $tie_flops {string cat [$flop getName] /D}]] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# no cell of the base is added, removed, moved, flipped or given another master
set cells_after [cell_snapshot]
set changed_cells 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} { incr changed_cells }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "eco: $added cells added, $changed_cells changed"
if {$added || $changed_cells} { fail "the edits changed cells of the base revision" }

# Only the nets whose pins changed lose their wires; eco/eco_route.sh routes them and every other
# net keeps its wires.
set changed {}
dict for {name pins} [net_snapshot] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
}
set unrouted 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
if {!$routed} { exit }
set stream [open $build/5_eco_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
puts "eco: [llength $changed] nets changed, $unrouted of them had wires"
write_db $build/5_eco_edit.odb
write_def $build/5_eco_edit.def
