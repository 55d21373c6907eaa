source flow/setup.tcl
source eco/eco_util.tcl
read_def $build/5_eco_edit.def
set block [ord::get_db_block]
set reports $build/reports

# The router moves the wires of every regular net that it reads, so each net that the ECO does not
# route is made special, with its wires as special wires, and stays as it is. The nets that the
# edits changed are routed, with those of pins that an earlier attempt found without access point
# (DRT-1231) and the held nets that an earlier attempt's violations named.
set routed {}
foreach name [read_lines $build/5_eco_nets.txt 1] {
  if {[$block findNet $name] eq "NULL"} { error "eco route: changed net $name is not in the design" }
  dict set routed $name 1
}
foreach name [read_lines $::env(ECO_NETS_FILE) 1] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: net $name of an earlier attempt is not in the design" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set routed $name 1
  puts "eco route: net $name beside a violation of an earlier attempt is routed"
}
foreach pin [read_lines $::env(ECO_PINS_FILE) 1] {
  # the router's message names the pin as the database holds it, brackets escaped
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco route: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco route: no net at pin $pin" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set routed [$net getName] 1
  puts "eco route: pin $pin without access point in an earlier attempt, net [$net getName] is routed"
}

proc hold_as_special {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} { return 0 }
  set boxes [special_wire $net [wire_shapes $wire]]
  odb::dbWire_destroy $wire
  return $boxes
}
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
  incr boxes [hold_as_special $net]
  incr held
}
puts "eco route: [dict size $routed] nets routed, $held held as special nets with $boxes shapes"

# The router keeps only plain spacing against special nets, and the checker then finds corner and
# end-of-line markers between routed and held wires. ECO_SPACING_LAYERS (for example M3:M7) gives
# the routed nets twice the spacing on those layers. It is off by default: on the final database of
# the current tree's base the rule on M3 to M7 left 2,280 router violations after the first
# iteration and 151 after two hours (run record Sign-off of the current tree: ECO revision), where
# the routing without it ended at 0 in 1,167 s on the same base.
set spacing_layers [expr {[info exists ::env(ECO_SPACING_LAYERS)] ? $::env(ECO_SPACING_LAYERS) : ""}]
if {$spacing_layers ne ""} {
  create_ndr -name eco_spacing -spacing [list $spacing_layers *2]
  set rule [$block findNonDefaultRule eco_spacing]
  foreach name [dict keys $routed] {
    [$block findNet $name] setNonDefaultRule $rule
  }
  puts "eco route: routed nets take twice the spacing on $spacing_layers"
}

# Long nets of the ECO (the TIE_LIMIT bits from their flops to the table compare, and the compare's
# result to the join, over 100 um) reach their far loads through about 6 kohm when they take M2 and
# M3 (46 and 36 ohm/um) as the router finds them, and a limit bit's far pins missed the slew limit
# by 0.2 ps at SS (run record Sign-off of the current tree: ECO revision). A metal-only ECO can size
# no cell, so these nets take the clock nets' layers (M4 to M7, 12 to 20 ohm/um) in global routing,
# given here by the clock signal type, which the session's database alone holds.
set upper_um [expr {[info exists ::env(ECO_UPPER_NET_UM)] ? $::env(ECO_UPPER_NET_UM) : 100}]
set upper {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  set span [pin_span $net]
  if {[string match eco_* $name] && $span > [ord::microns_to_dbu $upper_um]} {
    $net setSigType CLOCK
    lappend upper $name
  }
}
set stream [open $build/5_eco_upper_nets.txt w]
puts $stream [join $upper "\n"]
close $stream
puts "eco route: [llength $upper] nets over $upper_um um on the clock layers: [join $upper {, }]"

set_layer_adjustments
global_route -verbose -congestion_report_file $reports/5_eco_congestion.rpt
elapsed "global route"
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(FLOW_REPAIR_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

# the wider spacing and the clock type are the router's only, and the spliced nets carry neither
foreach name [dict keys $routed] {
  [$block findNet $name] setNonDefaultRule NULL
}
foreach name $upper {
  [$block findNet $name] setSigType SIGNAL
}
write_def $build/5_eco_route.def
set stream [open $build/5_eco_routed_nets.txt w]
puts $stream [join [dict keys $routed] "\n"]
close $stream
