source flow/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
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

# flops by the names that synthesis gives the registers

proc flop_named {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "$pattern matches [llength $found] flops, not one" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

# the inverted outputs of a register's bits (the kit's scan flops have QN only)
proc register_qn {name low high} {
  set nets {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend nets [pin_net [flop_named "$name\[$bit\]\$_*"] QN]
  }
  return $nets
}

# new cells and nets

set new_insts {}
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "net $name exists" }
  lappend ::new_nets $net
  return $net
}

proc new_cell {master name connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { fail "no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { fail "instance $name exists" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  return $inst
}

# a gate eco_NAME and its output net eco_NAME_net, in the threshold voltage of gate_vt
set gate_vt L
proc gate {master name args} {
  set output [new_net eco_${name}_net]
  set connections {}
  foreach {pin net} $args { lappend connections $pin $net }
  new_cell ${master}_ASAP7_75t_$::gate_vt eco_$name [concat $connections [list Y $output]]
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

# Every net's pins, to find the nets that the edits change.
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

report_slacks "on the base revision's final database"
set before [net_snapshot]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# the changed nets get guides by incremental global routing; every other net keeps its wires
set_layer_adjustments
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Registers that the change reads. The register file's decode and the tie compare take the
# inverted outputs of these flops as they are.
set valid_n [pin_net [flop_named {reg_valid$_*}] QN]
set write_n [pin_net [flop_named {reg_write$_*}] QN]
set address_n [register_qn reg_address 0 11]
set write_data_n [register_qn reg_write_data 0 7]
set table_n [register_qn l5_key 24 31]
set estimate_n [register_qn l5_candidate_estimate 0 3]
set counts_n [register_qn l5_victim_counts 0 15]

# The core reset as the register file sees it: the second stage of the core reset synchronizer,
# found through the buffers and inverter after the first, drives a buffer tree of the inverted
# reset. The tree's nets are collected with their places.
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
set first_stage [flop_named {u_core_reset.stage$_*}]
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

# The end of the admission compare: the one net that depends on all of the L5 counter and
# invalid-victim registers and on nothing else, and that no such net follows. Synthesis ends the
# compare there in an OR of the greater term and the invalid victim, which feeds only the AND
# with the miss.
set victim_invalid_n [pin_net [flop_named {l5_victim_invalid$_*}] QN]
set support {}
set bit 0
foreach net [concat $estimate_n $counts_n [list $victim_invalid_n]] {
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
set compare_end {}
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
  if {$last} { lappend compare_end $name }
}
if {[llength $compare_end] != 1} { fail "the admission compare ends in [llength $compare_end] nets: $compare_end" }
set compare [$block findNet [lindex $compare_end 0]]
set compare_driver [lindex [lmap iterm [$compare getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
puts "eco: the admission compare ends in net [$compare getName], driven by [$compare_driver getName] ([[$compare_driver getMaster] getName])"

# TIE_LIMIT: eight flops on the clock leaf of the register file's write data, each holding
# through the OAI22 in front of it, since no clock gate may be added

# address decode, the control block's words 0 (SLICE_ID) and 5 (TIE_LIMIT)
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set upper_zero [gate AND5x1 upper_zero A $a11 B $a10 C $a9 D $a8 E $a7]
set lower_zero [gate AND4x1 lower_zero A $a6 B $a5 C $a1 D $a0]
set word_4_2 [gate NOR2x1 word_4_2 A $a4 B $a2]
set word_5 [gate AND4x1 word_5 A $upper_zero B $lower_zero C $word_4_2 D $a3]
set word_0 [gate AND5x1 word_0 A $upper_zero B $lower_zero C $a4 D $a3 E $a2]
set valid [gate INVx1 valid A $valid_n]
set write [gate INVx1 write A $write_n]
set read_5 [gate AND2x2 read_5 A $word_5 B $valid]
set read_5_n [gate NAND2x1 read_5_n A $word_5 B $valid]
set read_0 [gate AND2x2 read_0 A $word_0 B $valid]
set read_0_n [gate NAND2x1 read_0_n A $word_0 B $valid]
set write_limit [gate AND2x2 write_limit A $read_5 B $write]
set write_limit_n [gate NAND2x1 write_limit_n A $read_5 B $write]

# the reset tree's net nearest the register file's write data
set anchor [flop_named {reg_write_data[0]$_*}]
lassign [$anchor getLocation] anchor_x anchor_y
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
set load_n [gate OR2x2 load_n A $write_limit_n B $reset_n]
set keep_n [gate OR2x2 keep_n A $write_limit B $reset_n]

# flops on the write data's clock leaf and scan enable, in the write data's chain just before it
set clock_leaf [pin_net $anchor CLK]
set scan_enable [pin_net $anchor SE]
set chain_input [pin_net $anchor SI]
set limit_n {}
set tie_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set d [new_net "eco_tie_limit_d_$bit"]
  set q_n [new_net "eco_tie_limit_n_$bit"]
  set flop [new_cell SDFHx1_ASAP7_75t_SL "tie_limit\\\[$bit\\\]\$_SDFFE_PN0P_" \
    [list CLK $clock_leaf D $d SE $scan_enable SI $chain_input QN $q_n]]
  new_cell OAI22x1_ASAP7_75t_L "eco_tie_limit_hold_$bit" \
    [list A1 $load_n A2 [lindex $write_data_n $bit] B1 $keep_n B2 $q_n Y $d]
  set chain_input $q_n
  lappend limit_n $q_n
  lappend tie_flops $flop
}
[$anchor findITerm SI] disconnect
[$anchor findITerm SI] connect $chain_input

# The tie term's cells, from the TIE_LIMIT flops to the join, are SLVT: the flops hang on the
# register file's clock leaf, about 110 ps later than the tag registers that the term reaches, and
# the term joins the admission loop, the block's longest path (ECO's first routing: -146 ps at SS
# in LVT).
set gate_vt SL

# read-back: bits 7:0 of word 5, SLICE_ID bit 0 cleared and bit 1 set, and no error on word 5.
# Each limit bit's inverter stays by its flop and drives the long wire to the table compare beside
# the key registers (x3), so that the flop's own output stays short.
set limit {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend limit [gate INVx3 "tie_limit_$bit" A [lindex $limit_n $bit]]
}
proc insert_at_d {flop master name args} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set new [new_net eco_${name}_net]
  $d disconnect
  $d connect $new
  set connections {}
  foreach {pin net} $args { lappend connections $pin [expr {$net eq "OLD" ? $old : $net}] }
  new_cell ${master}_ASAP7_75t_L eco_$name [concat $connections [list Y $new]]
}
set gate_vt L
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
# (with no counter below it, that counter is the minimum). The table compare takes the key
# register's inverted output and the limit: the table is greater where its inverted bit is 0 and
# the limit's bit is 0, and the bits are the same where the inverted table bit differs from the
# limit's bit.
set gate_vt SL
set greater {}
set same {}
# the lowest bit's equality is never used
for {set bit 0} {$bit < 8} {incr bit} {
  lappend greater [gate NOR2x1 "table_greater_$bit" A [lindex $table_n $bit] B [lindex $limit $bit]]
  if {$bit == 0} {
    lappend same {}
  } else {
    lappend same [gate XOR2x1 "table_same_$bit" A [lindex $table_n $bit] B [lindex $limit $bit]]
  }
}
# the greater-than tree from the top bit down, in pairs
proc pair_tree {greater same level} {
  set next_greater {}
  set next_same {}
  for {set bit 0} {$bit < [llength $greater]} {incr bit 2} {
    set low [expr {$bit / 2}]
    lappend next_greater [gate AO21x1 "table_greater_${level}_$low" \
      A1 [lindex $same [expr {$bit + 1}]] A2 [lindex $greater $bit] B [lindex $greater [expr {$bit + 1}]]]
    if {$bit > 0} {
      lappend next_same [gate AND2x2 "table_same_${level}_$low" A [lindex $same [expr {$bit + 1}]] B [lindex $same $bit]]
    } else {
      lappend next_same {}
    }
  }
  return [list $next_greater $next_same]
}
lassign [pair_tree $greater $same 1] greater same
lassign [pair_tree $greater $same 2] greater same
set within_limit [gate AOI21x1 within_limit A1 [lindex $same 1] A2 [lindex $greater 0] B [lindex $greater 1]]
# The compare stands by the key registers and the join by the end of the admission compare, about
# 130 um apart: a buffer drives that wire (an AOI21x1 on it carried 28 fF against its 23 fF limit).
set within_limit [gate BUFx4f within_limit_buffer A $within_limit]

set level {}
for {set row 0} {$row < 4} {incr row} {
  set bits {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend bits [gate XNOR2x1 "level_${row}_$bit" \
      A [lindex $estimate_n $bit] B [lindex $counts_n [expr {4 * $row + $bit}]]]
  }
  lappend level [gate AND4x1 "level_$row" A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]
}
set equal [gate OR4x1 equal A [lindex $level 0] B [lindex $level 1] C [lindex $level 2] D [lindex $level 3]]

# the tie term joins the compare's end, ahead of every load it had
set admit_compare [new_net eco_admit_compare_net]
set join [new_cell AO21x1_ASAP7_75t_SL eco_admit_compare [list A1 $equal A2 $within_limit B $compare Y $admit_compare]]
move_loads $compare $admit_compare [list [$join findITerm B]]

global_connect
puts "eco: [llength $new_insts] cells added, [llength $new_nets] nets added"

# Places: each new cell at the mean of the cells that it shares nets with, those already placed
# first, so that the compare's gates go beside the admission compare and the register's beside the
# register file. Clock, scan enable and reset nets are left out, since their loads are everywhere.
set spread_nets [list [$clock_leaf getName] [$scan_enable getName] [$reset_n getName]]
set unplaced $new_insts
set places {}
for {set pass 0} {$pass < 6 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $spread_nets} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $places [$peer getName]]} {
          lassign [dict get $places [$peer getName]] x y
        } elseif {[lsearch -exact $new_insts $peer] < 0} {
          set box [$peer getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    } else {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} { fail "[llength $unplaced] new cells have no placed neighbour" }
# the join goes beside the gate that ends the compare, which is on the loop
set box [$compare_driver getBBox]
dict set places [$join getName] [list [$box xMin] [$box yMin]]
lassign [dict get $places [$join getName]] join_x join_y
# The table compare goes beside the candidate's key registers, whose outputs already drive many
# loads, so that the long wires are the limit's (from its x3 inverters, each by its flop) and the
# compare's result (from its buffer, 15% of the way to the join).
set key_xs {}
set key_ys {}
for {set bit 24} {$bit < 32} {incr bit} {
  set box [[flop_named "l5_key\[$bit\]\$_*"] getBBox]
  lappend key_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend key_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set key_x [expr {[tcl::mathop::+ {*}$key_xs] / 8}]
set key_y [expr {[tcl::mathop::+ {*}$key_ys] / 8}]
foreach inst $new_insts {
  if {[string match {eco_table_*} [$inst getName]] || [$inst getName] eq "eco_within_limit"} {
    dict set places [$inst getName] [list $key_x $key_y]
  }
}
dict set places eco_within_limit_buffer [list [expr {$key_x + int(0.15 * ($join_x - $key_x))}] \
  [expr {$key_y + int(0.15 * ($join_y - $key_y))}]]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set places eco_tie_limit_$bit [dict get $places [[lindex $tie_flops $bit] getName]]
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells are legalized; every other cell is locked while the placer runs.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters_before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
remove_fillers
set locations_before {}
foreach inst [$block getInsts] {
  dict set locations_before [$inst getName] [$inst getLocation]
}
legalize_new
elapsed "placement"

# Timing of every old net on its extraction and of each new net on a wire load from its bounding
# box. The extraction, read after a placement estimate, dropped the estimate of every net that it
# does not hold, so the new nets had their pins' load alone. The wire load per micron is that of
# the compare's result in the ECO's first routing: 27.4 fF over a 133 um box.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set wire_ff_per_um [setting ECO_WIRE_FF_PER_UM 0.21]
set long_nets {}
foreach net [$block getNets] {
  if {[dict exists $before [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box_um [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set_load [expr {$wire_ff_per_um * $box_um}] [get_nets [$net getName]]
  if {$box_um > 40} { lappend long_nets [format "%s %.0f um" [$net getName] $box_um] }
}
puts "eco: new nets over 40 um: [join $long_nets {, }]"
report_slacks "after the edits, new nets estimated"
report_checks -path_delay max -through [get_pins eco_admit_compare/Y] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins eco_within_limit/Y] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins eco_table_greater_0/B] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to [get_pins {tie_limit*/D}] -fields {slew cap fanout} -digits 1

# Repair inside the budget of 150 added or resized cells, each kind only where it is missed: the
# resizer estimates every net that it touches, so a repair with nothing to do would still trade
# extracted parasitics for estimates.
proc violators {args} {
  utl::redirectStringBegin
  report_check_types {*}$args -violators
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line]} {
      incr count
    } elseif {[regexp {VIOLATED} $line]} {
      fail "unparsed line of the check report: $line"
    }
  }
  return $count
}
set slew_misses [violators -max_slew -max_capacitance]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_margin [setting ECO_HOLD_MARGIN 5]
puts "eco: $slew_misses slew or capacitance misses, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$slew_misses} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin [setting ECO_SLEW_MARGIN 10] -cap_margin [setting ECO_CAP_MARGIN 10]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold_slack < $hold_margin} {
  repair_hold $hold_margin
}
report_slacks "after repair"
legalize_new

# the budget and the cells moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} { incr resized }
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]} { incr moved }
}
puts "eco: $added cells added, $resized resized, $moved moved"
if {$added + $resized > 150} { fail "$added cells added and $resized resized, over the budget of 150" }
if {$moved > 400} { fail "$moved cells moved, over the budget of 400" }
set stream [open $build/5_eco_changes.txt w]
puts $stream "$added $resized $moved"
close $stream

# The nets that the edits changed get guides by incremental global routing, and every other net
# keeps the guides that its wires were routed on. Every signal net then loses its wires and is
# routed again on those guides (eco/eco_route.tcl): a detailed routing that kept the untouched
# wires assigned tracks to every net all the same and stopped on DRT-1231 (a pin without access
# point) at the scan enable of an untouched flop, and without pin access it stopped in guide
# processing.
set changed 0
dict for {name pins} [net_snapshot] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { incr changed }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $changed nets changed, $unrouted signal nets unrouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
elapsed "global route"
write_db $build/5_eco_grt.odb
