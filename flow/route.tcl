source flow/setup.tcl
source flow/query.tcl
source flow/tie_rule.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
admission_margin
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding
set reports $build/reports

# global route on M2 to M7, clocks from M4
set_layer_adjustments
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt
elapsed "global route"

# Setup repair on the global routes, inside incremental mode, so that the placer's moves are routed.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement -verbose
elapsed "repair"

# Hold on the global routes, outside incremental mode, where the resizer routes each net that it
# changes; the placer's moves are then routed incrementally. Inside incremental mode one pass over
# 1,256 endpoints had not ended after 15 minutes. On the tree with delay buffers this took hold on
# the global routes from -39.6 to -5.6 ps with 3 buffers in two minutes (routing record Routing of
# the tree with delay buffers). After the router the closing stage repairs what is left on the
# extracted layout.
estimate_parasitics -global_routing
repair_hold 10
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_hold.rpt
check_placement -verbose
elapsed "hold repair"

# The kit's technology LEF has no antenna rules and its library no diode, so this finds nothing on
# ASAP7. It stays in the flow so that a changed LEF is repaired and not passed unseen.
repair_antennas -iterations 3
check_antennas -report_file $reports/5_route_antennas.rpt

# database of the global routes, so that detailed-routing settings can be tried from here
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Detailed route. FLOW_ROUTE_ITERATIONS bounds the router's iterations, so that a first pass can
# stop early with its violations reported; sign-off then counts what is left.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"
# the routed database before fill, so that a failure after the router loses none of its work
write_db $build/5_2_droute.odb

# Fill cells go in after routing without decaps, whose M1 can break spacing to the routed wires.
# Each threshold voltage has its own fillers, since the gap beside a cell takes that cell's implant.
set_placement_padding -global -left 0 -right 0
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

write_db $build/5_route.odb
report_design_area
