proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

proc fail {message} {
  puts stderr "admission loop: $message"
  exit 1
}

# every pattern must match, or the loop is not what the report claims it is
proc loop_pins {variable default} {
  set pins {}
  foreach pattern [setting $variable $default] {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} { fail "$variable pattern $pattern matches no pin" }
    lappend pins {*}$found
  }
  return $pins
}

# one corner a session
source [file join [file dirname [info script]] final_corner.tcl]

# the L5 counter flops, and the tag memories' write enables
set starts [loop_pins LOOP_FROM {{l5_victim_counts[*]$_DFF_P_/CLK} {l5_candidate_estimate[*]$_DFF_P_/CLK}}]
set ends [loop_pins LOOP_TO {{u_tags.g_way[*].u_ram.u_ram/wen_in}}]
set join [loop_pins LOOP_JOIN {{l5_victim_invalid$_DFF_P_/CLK}}]
puts "admission loop at $tag: [llength $starts] start pins, [llength $ends] end pins"

foreach side {max min} {
  set worst [find_timing_paths -path_delay $side -from $starts -to $ends]
  if {![llength $worst]} { fail "no $side path from the start points to the end points" }
  puts [format "admission loop: worst %s slack %.1f ps at %s" $side [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $side -from $starts -to $ends -fields {slew cap fanout input_pins} -digits 1
  report_checks -path_delay $side -from $starts -to $ends -group_path_count [llength $ends] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
}

# The compare ends in the first gate of the worst setup path whose inputs also carry the invalid
# victim flag; a further admission term joins there.
set join_names [lmap pin $join {get_full_name $pin}]
set compare_end ""
foreach point [get_property [find_timing_paths -path_delay max -from $starts -to $ends] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  foreach source [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_full_name $source] in $join_names} { set compare_end $pin }
  }
  if {$compare_end ne ""} break
}
if {$compare_end eq ""} { fail "no gate on the worst path joins [join $join_names]" }
set compare_cell [get_cells -of_objects $compare_end]
puts [format "admission loop: compare ends at %s (%s), setup slack %.1f ps, to the end points %.1f ps, hold slack %.1f ps" \
  [get_full_name $compare_end] [get_property $compare_cell ref_name] [get_property $compare_end slack_max] \
  [get_property [find_timing_paths -path_delay max -through $compare_end -to $ends] slack] \
  [get_property $compare_end slack_min]]
foreach pin [get_pins -of_objects $compare_cell -filter "direction==input"] {
  puts [format "admission loop: compare input %s setup slack %.1f ps" [get_full_name $pin] [get_property $pin slack_max]]
}
report_checks -path_delay max -through $compare_end -fields {slew cap fanout input_pins} -digits 1
