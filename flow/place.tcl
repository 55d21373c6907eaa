source flow/setup.tcl
source flow/scan.tcl
source flow/query.tcl
source flow/tie_rule.tcl
read_stage 2_floorplan
set_dont_use $dont_use_cells
set reports $build/reports

# global placement
set_layer_adjustments
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

elapsed "global placement"

set high_fanout [expr {[info exists ::env(FLOW_HIGH_FANOUT)] ? $::env(FLOW_HIGH_FANOUT) : 48}]

insert_spares

# chains by location
stitch_scan_chains 8

# a tie cell for each constant pin, before the large nets get their trees
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
tie_spares
check_constraints
buffer_high_fanout $high_fanout 24 BUFx4_ASAP7_75t_R

# timing-driven placement from the placement above, once the large nets have their trees
if {$::env(FLOW_TIMING_DRIVEN)} {
  global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
}

place_spares
elapsed "scan"

# Electrical and timing repair, both left out of the quick flow for CI, which judges the
# constraints, macros and supplies of a legal placement.
if {!$::env(FLOW_QUICK)} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs
  # The resizer passes over nets held constant by case analysis, so the scan enable tree is
  # repaired with the test inputs free.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
# A buffer that repair puts in the gap between two memories can be 42 um from a legal site.
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement {60 60}

elapsed "electrical repair"

# timing repair at the slow corner
if {!$::env(FLOW_QUICK)} {
  estimate_parasitics -placement
  admission_margin
  repair_timing -setup -setup_margin 0 -repair_tns 100
  detailed_placement -max_displacement {60 60}
}
elapsed "timing repair"
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/3_place.odb

# reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -corner slow -path_delay max -to [get_pins */ENA] -digits 1 > $reports/3_place_gates.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
