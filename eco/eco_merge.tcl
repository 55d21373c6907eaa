source flow/setup.tcl
read_def $build/5_eco.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
check_macros
check_supplies
write_db $build/5_eco.odb
