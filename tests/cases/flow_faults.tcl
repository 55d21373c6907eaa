# Each fault below must stop the flow's own checks. The script exits with 1 if one is missed.
source flow/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set missed 0
proc expect_failure {fault script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $fault: [lindex [split $message \n] 0]"
  } else {
    puts "MISSED $fault"
    incr ::missed
  }
}

# a constraint that matches nothing
set text [read [open constraints/func.sdc]]
set unmatched $build/unmatched.sdc
set file [open $unmatched w]
puts $file [string map {{[get_ports resp_ready]} {[get_ports {resp_ready resp_taken}]}} $text]
close $file
expect_failure "unmatched constraint" { read_constraints $unmatched }

# unconstrained endpoints: the scan inputs before the chains are stitched
read_constraints constraints/func.sdc
expect_failure "unconstrained endpoint" { check_constraints }

# a macro moved onto its neighbour
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend banks $inst }
}
lassign [[lindex $banks 1] getLocation] x y
set moved [lindex $banks 0]
lassign [$moved getLocation] old_x old_y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] $y
expect_failure "illegal macro placement" { check_macros }
$moved setLocation $old_x $old_y
$moved setPlacementStatus FIRM

# a cell whose supply pin is left open
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm VDD] disconnect; break }
}
expect_failure "open supply pin" { check_supplies }

if {$missed} { exit 1 }
puts "flow_faults: every fault was caught"
