source flow/setup.tcl
read_db $::env(EXTRACT_DB)
source flow/names.tcl
puts "extract: [rename_nets_apart] nets renamed apart from their instances"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
