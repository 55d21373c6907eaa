source flow/setup.tcl
read_db $build/5_4_repair_grt.odb
set reports $build/reports

# Detailed routing of the post-route repair stage (flow/repair.tcl), run by flow/repair_route.sh,
# on the guides that the database holds. Should the router stop with DRT-1231 (a pin without
# access point), the script adds the pin to REPAIR_PINS_FILE and runs this session again, and the
# nets of the pins named there lose any wires before routing.
set block [ord::get_db_block]
set pins {}
if {[file exists $::env(REPAIR_PINS_FILE)]} {
  set stream [open $::env(REPAIR_PINS_FILE)]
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
  if {$inst eq "NULL"} { error "repair route: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "repair route: no net at pin $pin" }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "repair route: pin $pin without access point in an earlier attempt, net [$net getName]"
}
puts "repair route: [llength $pins] pins from earlier attempts, $unrouted nets unrouted"

detailed_route -output_drc $reports/5_4_repair_drc.rpt -droute_end_iter $::env(FLOW_REPAIR_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

filler_placement $filler_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/5_4_repair_routed.odb
report_design_area
