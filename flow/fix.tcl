source flow/setup.tcl
source flow/query.tcl
source flow/tie_rule.tcl
read_stage 5_route
source flow/names.tcl
puts "fix: [rename_nets_apart] nets renamed apart from their instances"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
admission_margin
set_dont_use $dont_use_cells
set reports $build/reports
source flow/clock.tcl
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Closing stage on the routed database: clock pins, slew and hold are repaired on the extracted
# parasitics, only new and resized cells are legalized, and the design is then routed again from
# fresh global routes. An ECO route that kept the untouched wires did not serve: the router ran
# track assignment over every net all the same (358,989 vertical wires), and stopped four minutes
# into its first iteration with DRT-1231 (no access point) at a scan-enable pin beside a new cell.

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

# Repair on the extracted parasitics. The estimates of the global routes were no guide here: on the
# bounded routing pass's layout they put hold at -46.0 ps, and at -75.0 ps after an incremental
# reroute with no edit, where the extracted layout gives -39.9 ps.
remove_fillers
# The placement estimate goes first, so that the resizer can estimate the nets that it makes;
# the SPEF then replaces it on every extracted net. Without it the resizer warned EST-0027 and
# took each new net as bare pins: on the third whole run's layout a BUFx2 that slew repair put in
# front of a 158 um one-load net reached 0.460 ns at its load after the second routing, against
# 0.32 ns.
estimate_parasitics -placement
# one extraction serves both corners (the kit has one rules file), read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_fix.spef
}
report_slacks "on the extracted layout"
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
source flow/clock_pins.tcl
# Sign-off's limit is 60 ps at TT, and 106.9 ps at SS was 90.8 ps at TT, so 70 ps at SS is about
# 59.5 ps at TT. A lower bound buffered port registers that met the limit: on the third whole run's
# layout, a bound of 65 ps at SS took two port registers at 608.8 ps, 56.5 ps after the mean port
# register against a bound of 62.5 ps, and a buffer's delay would have put them over.
puts "fix: [buffer_slow_clock_pins [setting FIX_CLOCK_SLEW_PS 70]] register clock pins buffered"

# Slew and capacitance on the extracted parasitics, with the scan enables free as in the routing
# stage; the long one-load nets of the third whole run (0.383 ns against 0.32 ns) were estimated
# within the limit on the global routes. The margins cover the second routing and the placement
# estimate of the new nets: with 10% margins, 30 pins were over the limit at SS after the second
# routing, and on one such net the placement estimate gave 259 ps where extraction gave 460 ps.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# The margin covers the second routing below, which changes every wire a little: with a margin of
# 10 ps, two endpoints missed hold at FF by up to 2.5 ps after it.
repair_hold [setting HOLD_MARGIN 20]
# Only new and resized cells are legalized: every other cell is locked while the placer runs, so
# that the placement, and the timing that was extracted from it, stay as they were.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set free [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells_before]}]
puts "fix: [llength $locked] placed cells locked, [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}] others ($free new)"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {60 60}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A leaf clock net at one of the routing stage's markers (no buffer among its loads) loses the tree
# builder's double-spacing rule, as in the tree stage's flattened branches.
proc clear_marked_leaf_rules {report} {
  set block [ord::get_db_block]
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $stream
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet "${name}_net"] }
    if {$net eq "NULL"} {
      error "fix: net $name of the routing stage's markers is not in the database"
    }
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "fix: [llength [lsort -unique $names]] nets at the routing stage's markers, $cleared leaf clock nets among them take the default rule"
}
clear_marked_leaf_rules $reports/5_route_drc.rpt

# every signal net loses its wiring
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "fix: $unrouted signal nets unrouted"
report_slacks "after repair, new nets without parasitics"
elapsed "repair"

# global and detailed routing as in the routing stage
set_layer_adjustments
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/5_3_fix_congestion.rpt
elapsed "global route"
estimate_parasitics -global_routing
report_slacks "on the new global routes"

detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

filler_placement $filler_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/5_3_fix.odb
report_design_area
