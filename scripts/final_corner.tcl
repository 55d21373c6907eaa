# One corner of a final layout in a session of its own, for the report scripts: reads FLOW_BUILD's
# 6_final.odb and 6_final.spef with the kit's views of CORNER (SS, TT or FF) and the func
# constraints. The sourcing script defines proc fail; build and tag are set here.
if {![info exists ::env(FLOW_BUILD)] || ![info exists ::env(CORNER)]} {
  fail "set FLOW_BUILD and CORNER (SS, TT or FF)"
}
set build $::env(FLOW_BUILD)
set tag $::env(CORNER)
if {$tag ni {SS TT FF}} { fail "corner $tag is not SS, TT or FF" }
foreach file [list $build/6_final.odb $build/6_final.spef] {
  if {![file readable $file]} { fail "$file is missing" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/corner_views.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
