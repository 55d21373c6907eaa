source flow/setup.tcl
source flow/query.tcl
source flow/tie_rule.tcl
source flow/clock.tcl
source flow/clock_pins.tcl
# the routed database that the stage repairs: the routing stage's, or the closing stage's where
# that stage runs (FLOW_FIX = 1)
set input $::env(FLOW_REPAIR_INPUT)
read_stage $input
source flow/names.tcl
puts "repair: [rename_nets_apart] nets renamed apart from their instances"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
admission_margin
set_dont_use $dont_use_cells
set reports $build/reports
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Post-route repair on a routed database (the routing stage's, or the closing stage's where that
# stage runs): clock pins, slew and hold are repaired on the extraction of that routing, and the
# design is routed again on the guides that the database holds, so that every net that the edits do
# not change keeps the topology that was extracted. Detailed routing runs in sessions of its own
# (flow/repair_route.sh), so that this session's memory is free while it runs; slew that the new
# routing leaves is then mended by threshold-voltage swaps on its extraction (flow/repair_swap.tcl),
# which need no routing.
#
# On the routing stage's database the stage takes the closing stage's margins (slew 30%,
# capacitance 20%, hold 20 ps) and its clock-pin step, since it is the only repair on an extracted
# layout; after the closing stage it takes small ones (10%, 10%, 5 ps) for what that stage's second
# routing left. Routing on the held guides saves the closing stage's routing from fresh guides,
# which took as long as the routing stage's (run record Routing stage of the current tree).
#
# A repair route that kept the untouched wires did not serve: the router stopped four times with
# DRT-1231 (a pin without access point) on flop pins of nets that the edits had not touched, in
# its first three iterations and with 346 to 880 violations, with fresh guides for every net and
# with the database's own guides alike (routing record Post-route repair stage).
set first_repair [expr {$input eq "5_route"}]

proc report_slacks {label} {
  puts "repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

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

# Extraction runs in a session of its own, because it drops the router's patches from the
# database that it reads.
set ::env(EXTRACT_DB) $build/$input.odb
set ::env(EXTRACT_SPEF) $build/5_4_repair.spef
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
elapsed "extraction"

remove_fillers
# Incremental global routing from the guides that the database holds: only the nets that the edits
# change get new guides, and every other net keeps the guides that its wires were routed on. With
# fresh guides for every net, the router (flow/repair_route.tcl) stopped four times with DRT-1231 (a
# pin without access point) on nets that the edits had not touched, after 630 to 880 violations in
# its first iterations.
set_layer_adjustments
global_route -start_incremental
# The placement estimate serves the nets that the repair makes; the SPEF replaces it on every
# extracted net. One extraction serves both corners (the kit has one rules file).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_repair.spef
}
report_slacks "on the extracted layout"
report_check_types -max_slew -max_capacitance -violators -corner slow
report_check_types -max_slew -max_capacitance -violators -corner fast

set before [net_snapshot]
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Register clock pins on upper tree nets, as in the closing stage (flow/clock_pins.tcl), where that
# stage has not run: 70 ps at SS is about 59.5 ps at TT against the sign-off's 60 ps.
if {$first_repair} {
  puts "repair: [buffer_slow_clock_pins [setting FIX_CLOCK_SLEW_PS 70]] register clock pins buffered"
}

# Slew and capacitance with the scan enables free, as in the earlier stages. The margin covers the
# routing of the new nets; the other nets are routed again on their own guides, and the swaps after
# routing take what that leaves.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN [expr {$first_repair ? 30 : 10}]] \
  -cap_margin [setting REPAIR_CAP_MARGIN [expr {$first_repair ? 20 : 10}]]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_slacks "after slew repair"
# Hold, for what the slew repair moved, first on branches with setup to spare. A last pass with a
# small setup margin takes any endpoint that those leave under the margin, since nothing repairs
# hold after this stage.
set hold_margin [setting REPAIR_HOLD_MARGIN [expr {$first_repair ? 20 : 5}]]
puts "repair: margins slew [setting REPAIR_SLEW_MARGIN [expr {$first_repair ? 30 : 10}]]%, hold $hold_margin ps"
repair_hold $hold_margin
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set_dont_use [get_lib_cells HB*]

# Only new and resized cells are legalized; every other cell is locked while the placer runs.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set count [llength [[ord::get_db_block] getInsts]]
puts "repair: [llength $locked] placed cells locked, [expr {$count - [llength $locked]}] others ([expr {$count - [dict size $cells_before]}] new)"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {60 60}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets that the edits changed, for the record; incremental global routing gives them guides
set block [ord::get_db_block]
set changed 0
dict for {name pins} [net_snapshot] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { incr changed }
}
puts "repair: $changed nets changed"

# every signal net loses its wires and is routed again on its guides
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "repair: $unrouted signal nets unrouted"
global_route -end_incremental -congestion_report_file $reports/5_4_repair_congestion_incremental.rpt
report_slacks "after repair, new nets without parasitics"
elapsed "repair"

write_db $build/5_4_repair_grt.odb
