source flow/setup.tcl
source flow/query.tcl
source flow/tie_rule.tcl
read_stage 5_3_fix
source flow/names.tcl
puts "repair: [rename_nets_apart] nets renamed apart from their instances"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
admission_margin
set_dont_use $dont_use_cells
set reports $build/reports
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Post-route repair on the closing stage's routed database, for what its second routing left:
# slew and hold are repaired on the extraction of that routing, and the design is routed again on
# the guides that the database holds, so that every net that the edits do not change keeps the
# topology that was extracted. Detailed routing runs in sessions of its own (flow/repair_route.sh),
# so that this session's memory is free while it runs; slew that the new routing leaves is then
# mended by threshold-voltage swaps on its extraction (flow/repair_swap.tcl), which need no routing.
#
# A repair route that kept the untouched wires did not serve: the router stopped four times with
# DRT-1231 (a pin without access point) on flop pins of nets that the edits had not touched, in
# its first three iterations and with 346 to 880 violations, with fresh guides for every net and
# with the database's own guides alike (routing record Post-route repair stage).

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
set ::env(EXTRACT_DB) $build/5_3_fix.odb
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

# Slew and capacitance with the scan enables free, as in the earlier stages. The margin covers the
# routing of the new nets; the other nets are routed again on their own guides, and the swaps after
# routing take what that leaves.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN 10] -cap_margin [setting REPAIR_CAP_MARGIN 10]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_slacks "after slew repair"
# Hold, for what the slew repair moved, first on branches with setup to spare. A last pass with a
# small setup margin takes any endpoint that those leave under the margin, since nothing repairs
# hold after this stage.
repair_hold [setting REPAIR_HOLD_MARGIN 5]
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin [setting REPAIR_HOLD_MARGIN 5] -setup_margin 5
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
