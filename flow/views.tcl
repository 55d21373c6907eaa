# Liberty view of the routed block at one corner (VIEW_CORNER = slow or fast). Each corner is written
# in a session of its own: with several corners loaded, the fast view takes the slow corner's
# clock-to-output delays and hides hold misses at the chip level. The view is written from the
# constraints without the driving cells, which would otherwise count into every arc.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
# views of one corner
source flow/corner_views.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
set stripped [open $build/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} { puts $stripped $line }
}
close $stripped
read_sdc $build/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name ${design}_$tag $build/${design}_$tag.lib
