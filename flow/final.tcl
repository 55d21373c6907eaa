source flow/setup.tcl
read_stage $::env(FLOW_FINAL_INPUT)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set reports $build/reports

check_placement -verbose
check_macros
check_supplies

source flow/names.tcl
set renamed [rename_nets_apart]
puts "final: $renamed nets renamed apart from their instances"

# Port-register clock trim on the extraction of the routed database, in the base only, since the ECO
# changes no cell. Sign-off's bound on the spread is 62.5 ps at SS with a 5% derate on the clock
# path; the flow times without the derate, so 57 ps here. On the post-route repair stage's layout of
# the current tree five port registers of clk were 63.3 ps after the mean at sign-off.
if {$::env(FLOW_FINAL_INPUT) ne "5_eco"} {
  source flow/clock.tcl
  source flow/clock_trim.tcl
  set ::env(EXTRACT_DB) $build/$::env(FLOW_FINAL_INPUT).odb
  set ::env(EXTRACT_SPEF) $build/6_final_trim.spef
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final_trim.spef
  }
  puts "final: [llength [trim_late_port_clocks 57 3]] clock cells in a faster flavor"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
elapsed "final database"

# hand-off views for the chip: netlist without fill, abstract, the constraints as read
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_sdc $build/6_final.sdc

# reports on extracted parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
