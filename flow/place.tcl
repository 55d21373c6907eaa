source flow/setup.tcl
source flow/scan.tcl
read_stage 2_floorplan
set_dont_use $dont_use_cells
set reports $build/reports

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# chains by location, then every endpoint must be constrained
stitch_scan_chains 8
check_constraints

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# timing repair at the slow corner, left out of the quick flow for CI
if {!$::env(FLOW_QUICK)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100
  detailed_placement
}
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
