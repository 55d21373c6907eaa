source flow/setup.tcl
source eco/eco_util.tcl
read_db $build/5_eco.odb
set block [ord::get_db_block]
set reports $build/reports

# The ECO's router keeps only plain spacing to the wires of held nets, which it reads as special
# nets, so the router's checker runs again on the merged database around the routed nets, with every
# rule and every net regular. Its markers at routed nets are the obstructions of the next repair
# round (eco/eco_route.sh).

# One box around every routed net, in database units. The checker reports only markers some microns
# inside the upper and right edges of its box (on a small block, a marker 3.5 um below the upper
# edge was left out), so the box reaches 8 um beyond the wires there. Each call of the checker reads
# the whole design again, so the nets share one box.
set routed [read_lines $build/5_eco_routed_nets.txt]
set box {}
set bare 0
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco check: routed net $name is not in the database" }
  # a net that the edits left with one pin, such as a spare's tie net, has nothing to route
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "eco check: routed net $name has no wires" }
    incr bare
    continue
  }
  lassign [shapes_box [wire_shapes $wire]] x1 y1 x2 y2
  if {$box eq {}} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    lassign $box u1 v1 u2 v2
    set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
  }
}
set die [$block getDieArea]
set low [ord::microns_to_dbu 2.0]
set high [ord::microns_to_dbu 8.0]
lassign $box x1 y1 x2 y2
set box [list [expr {max($x1 - $low, [$die xMin])}] [expr {max($y1 - $low, [$die yMin])}] \
  [expr {min($x2 + $high, [$die xMax])}] [expr {min($y2 + $high, [$die yMax])}]]
puts "eco check: [llength $routed] routed nets, $bare of them with one pin, within [lmap value $box {ord::dbu_to_microns $value}] um"

set report $reports/5_eco_check.rpt
file delete $report
drt::check_drc -box $box -output_file $report
if {![file exists $report]} { error "eco check: the checker wrote no report" }
elapsed "check"
