# Liberty view of the routed block at one corner (VIEW_CORNER = slow, typical or fast), or the
# constraints of one mode as the tools read them (VIEW_MODE = func or shift). Each corner's view is
# written in a session of its own: with several corners loaded, the fast view takes the slow
# corner's clock-to-output delays and hides hold misses at the chip level.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set design $::env(DESIGN)
set views $build/views
file mkdir $views
set corner_tags {slow SS typical TT fast FF}

# constraints of one mode
# The port budgets name a reference register nearest the mean clock arrival. With the three corners
# loaded it is the one nearest at all of them, so one file serves every corner.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  # the fast libraries lack a few arcs of the slow ones, and the memories' one view serves every corner
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    set scene [list -corner $corner]
    source flow/corner_views.tcl
  }
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
  exit
}

# views of one corner
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_tags $corner]
source flow/corner_views.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The view is written from the constraints without the driving cells and output loads, which would
# otherwise count into every arc on top of the load that the chip gives each table.
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
set stripped [open $build/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} { puts $stripped $line }
}
close $stripped
set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib
set library $views/${design}_$tag.lib
source flow/view_derates.tcl
