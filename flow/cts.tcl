source flow/setup.tcl
read_stage 3_place
set_dont_use $dont_use_cells
set reports $build/reports

# clock tree on M5 and above, from strong buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/4_cts.odb

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
