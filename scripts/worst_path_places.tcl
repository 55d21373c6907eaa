# Worst setup or hold path of the final layout at one corner, each stage with its cell's place,
# for the run records: whether a path's length is set by where its ends sit.
# FLOW_BUILD = build folder, CORNER = SS, TT or FF, PATH_DELAY = max (default) or min,
# PATH_TO = optional end pin pattern. Exits 1 on a missing file or no path.
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
proc fail {message} {
  puts stderr "worst path: $message"
  exit 1
}
set side [setting PATH_DELAY max]
if {$side ni {max min}} { fail "PATH_DELAY $side is not max or min" }
source [file join [file dirname [info script]] final_corner.tcl]

set to [setting PATH_TO ""]
if {$to eq ""} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
} else {
  set pins [get_pins -quiet $to]
  if {![llength $pins]} { fail "PATH_TO $to matches no pin" }
  set path [lindex [find_timing_paths -path_delay $side -to $pins -sort_by_slack] 0]
}
if {![llength $path]} { fail "no $side path" }
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "worst %s path at %s: slack %.1f ps, from %s to %s" $side $tag [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
set last ""
set wire 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} {
    puts [format "  %8.1f ps  %-60s port" [get_property $point arrival] $name]
    continue
  }
  set inst [$db_pin getInst]
  lassign [$inst getLocation] x y
  set place [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
  if {$last ne "" && [get_property $pin direction] eq "input"} {
    set wire [expr {$wire + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
  }
  set last $place
  puts [format "  %8.1f ps  %-60s %-16s (%.1f, %.1f)" [get_property $point arrival] $name \
    [[$inst getMaster] getName] {*}$place]
}
puts [format "worst path: %.0f um of cell-to-cell distance along the path" $wire]
report_checks -path_delay $side {*}[expr {$to eq "" ? "" : "-to [list $pins]"}] -fields {slew cap fanout} -digits 1
