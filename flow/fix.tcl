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
# one extraction serves both corners (the kit has one rules file), read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_fix.spef
}
report_slacks "on the extracted layout"
set before [net_snapshot]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 5]
set_dont_use [get_lib_cells HB*]
# Only new and resized cells are legalized: every other cell is locked while the placer runs, so
# that no routed net around them loses its wiring.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "fix: [llength $locked] cells locked, [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}] free to move"
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "fix: [destroy_changed $before] nets unrouted after repair"

# The signal nets at the routing stage's remaining markers lose their wiring too, so that the
# router takes them afresh instead of repairing the same spots again.
proc destroy_marked {report} {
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
  set count 0
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fix: net $name of the routing stage's markers is not in the database"
    }
    # A leaf clock net (no buffer among its loads) loses the tree builder's double-spacing rule,
    # as in the tree stage's flattened branches.
    if {[$net getNonDefaultRule] ne "NULL"} {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "fix: $cleared leaf clock nets at markers take the default rule"
  return $count
}
puts "fix: [destroy_marked $reports/5_route_drc.rpt] nets at the routing stage's markers unrouted"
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
