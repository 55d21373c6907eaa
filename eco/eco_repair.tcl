source flow/setup.tcl
source eco/eco_util.tcl
read_def $build/5_eco.def
set block [ord::get_db_block]
set reports $build/reports

# A repair round of the ECO stage's routing. The router keeps only plain spacing to the wires of
# nets that it reads as special nets, so the checker finds corner and end-of-line markers between
# routed and held wires on the merged database (eco/eco_check.tcl). Each such marker's box becomes
# a routing obstruction on its layer, which the router keeps its plain spacing from, and the routed
# nets that the markers name are routed again, alone. Every other net, the ECO's other routed nets
# among them, stays on its wires, so a round can move only the nets that it routes; the boxes of
# earlier rounds stay in place.
#
# Nets whose wires lie wholly outside the rerouted nets' boxes, widened by ECO_REPAIR_MARGIN_UM,
# are held without their wires, which the router cannot reach there: the round then takes minutes
# where a session with every wire took about twenty.
set margin [ord::microns_to_dbu [expr {[info exists ::env(ECO_REPAIR_MARGIN_UM)] ? $::env(ECO_REPAIR_MARGIN_UM) : 5}]]
set routed {}
set regions {}
foreach name [read_lines $::env(ECO_REPAIR_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco repair: net $name is not in the design" }
  # a clock net keeps the wires that the clock tree was timed with
  if {[$net getSigType] in {CLOCK POWER GROUND}} { error "eco repair: net $name is a [$net getSigType] net" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "eco repair: net $name has no wires" }
  lassign [shapes_box [wire_shapes $wire]] x1 y1 x2 y2
  lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  odb::dbWire_destroy $wire
  dict set routed $name 1
}

set held 0
set dropped 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  odb::dbWire_destroy $wire
  lassign [shapes_box $shapes] x1 y1 x2 y2
  set near 0
  foreach region $regions {
    lassign $region u1 v1 u2 v2
    if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} { set near 1; break }
  }
  if {!$near} {
    incr dropped
    continue
  }
  incr boxes [special_wire $net $shapes]
  incr held
}
puts "eco repair: [dict size $routed] nets routed, $held held as special nets with $boxes shapes, $dropped held without wires away from them"

# Each box in microns as the checker gave it, a box without width or height widened to 2 nm about its line.
set obstructions 0
foreach line [read_lines $::env(ECO_BLOCKS_FILE)] {
  lassign $line layer_name u1 v1 u2 v2
  lassign [lmap value [list $u1 $v1 $u2 $v2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "eco repair: no layer $layer_name" }
  if {$x2 - $x1 < 2} { set x1 [expr {($x1 + $x2) / 2 - 1}]; set x2 [expr {$x1 + 2}] }
  if {$y2 - $y1 < 2} { set y1 [expr {($y1 + $y2) / 2 - 1}]; set y2 [expr {$y1 + 2}] }
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  incr obstructions
}
puts "eco repair: $obstructions obstructions at markers"

# the long nets keep the clock layers of the first routing (eco/eco_route.tcl)
set upper {}
if {[file exists $build/5_eco_upper_nets.txt]} {
  foreach name [read_lines $build/5_eco_upper_nets.txt] {
    if {[dict exists $routed $name]} {
      [$block findNet $name] setSigType CLOCK
      lappend upper $name
    }
  }
}

set_layer_adjustments
global_route -verbose -congestion_report_file $reports/5_eco_repair_congestion.rpt
elapsed "global route"
detailed_route -output_drc $reports/5_eco_repair_drc.rpt -droute_end_iter $::env(FLOW_REPAIR_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"
foreach name $upper {
  [$block findNet $name] setSigType SIGNAL
}
write_def $build/5_eco_repair.def
