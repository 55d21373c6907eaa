source flow/setup.tcl
read_stage 5_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
source flow/clock.tcl

# Closing stage on the routed database, by ECO: the port registers' gated branches and late leaves
# are moved to earlier tree nets, and hold is repaired on the global routes. Only the nets whose
# pins changed, or whose cells moved, lose their wiring and are routed again.

# each net's pins and their places, to find what the edits touched
proc net_snapshot {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# wiring of every net that differs from the snapshot goes, before the incremental global route ends
proc destroy_changed {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_snapshot] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc report_slacks {label} {
  puts "fix: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

remove_fillers
set before [net_snapshot]
global_route -start_incremental

# balancing on placement estimates, as in the clock tree stage
set_wire_rc -clock -layer M5
balance_port_branches [setting BALANCE_TOLERANCE 20]
detailed_placement -max_displacement {60 60}
puts "fix: [destroy_changed $before] nets unrouted after balancing"
global_route -end_incremental -congestion_report_file $reports/5_3_fix_congestion.rpt
check_constraints
elapsed "balance"

# hold, then setup, on the global routes
estimate_parasitics -global_routing
report_slacks "after balancing"
set before [net_snapshot]
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 12] -allow_setup_violations
set_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {60 60}
check_placement -verbose
puts "fix: [destroy_changed $before] nets unrouted after repair"
global_route -end_incremental -congestion_report_file $reports/5_3_fix_congestion_repair.rpt
estimate_parasitics -global_routing
report_slacks "after repair"
elapsed "repair"

# the router keeps every wire it is given and routes the rest
detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

filler_placement $filler_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/5_3_fix.odb
report_design_area
