source flow/setup.tcl
read_db $build/5_eco_grt.odb
set reports $build/reports

# every signal net, on the guides that the edits left
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(FLOW_REPAIR_ROUTE_ITERATIONS) -verbose 1
elapsed "detailed route"

filler_placement $filler_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/5_eco_routed.odb
