source flow/setup.tcl
read_db $build/5_eco_grt.odb
set reports $build/reports

# Detailed routing of the ECO stage, run by eco/eco_route.sh, on the guides that the edits left.
# The nets of the pins that an earlier attempt found without access point (DRT-1231), named in
# ECO_PINS_FILE, lose their wires first and are routed again whole.
set block [ord::get_db_block]
set pins {}
if {[file exists $::env(ECO_PINS_FILE)]} {
  set stream [open $::env(ECO_PINS_FILE)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} { lappend pins [string trim $line] }
  }
  close $stream
}
set unrouted 0
foreach pin $pins {
  # the router's message names the pin as the database holds it, brackets escaped
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco route: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco route: no net at pin $pin" }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "eco route: pin $pin without access point in an earlier attempt, net [$net getName]"
}
puts "eco route: [llength $pins] pins from earlier attempts, $unrouted nets unrouted"

detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(FLOW_REPAIR_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

filler_placement $filler_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/5_eco_routed.odb
