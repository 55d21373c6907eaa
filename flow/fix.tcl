source flow/setup.tcl
read_stage 5_route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports $build/reports
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Closing stage on the routed database, by ECO: hold is repaired on the extracted parasitics, and
# only the nets whose pins changed, or whose cells moved, lose their wiring and are routed again.

# each net's pins with their cells' masters and places, to find what the edits touched
proc net_snapshot {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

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

# Extraction runs in a session of its own, because it drops the router's patches from the
# database that it reads.
set ::env(EXTRACT_DB) $build/5_route.odb
set ::env(EXTRACT_SPEF) $build/5_3_fix.spef
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
elapsed "extraction"

# Hold on the extracted parasitics. The estimates of the global routes were no guide here: on the
# bounded routing pass's layout they put hold at -46.0 ps, and at -75.0 ps after an incremental
# reroute with no edit, where the extracted layout gives -39.9 ps.
remove_fillers
read_spef $build/5_3_fix.spef
report_slacks "on the extracted layout"
set before [net_snapshot]
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 5]
set_dont_use [get_lib_cells HB*]
detailed_placement -max_displacement {60 60}
check_placement -verbose
puts "fix: [destroy_changed $before] nets unrouted after repair"
report_slacks "after repair, new nets without parasitics"
elapsed "repair"

# guides for the unrouted nets, under the routing stage's layers and derating
set_layer_adjustments
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/5_3_fix_congestion.rpt
elapsed "global route"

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
