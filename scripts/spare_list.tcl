# ODB=... openroad -exit scripts/spare_list.tcl: the spares of a layout as an RST table, by group and type
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts stderr "spare list: set ODB to a readable database"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# each group's cells, their box and whether each has a load
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> group type index]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { set used 1 }
    }
  }
  lassign [$inst getLocation] x y
  dict lappend groups $group [list [[$inst getMaster] getName] $x $y $used]
}
if {![dict size $groups]} {
  puts stderr "spare list: no spare cell in $::env(ODB)"
  exit 1
}

puts ".. list-table:: Spare cells (scripts/spare_list.tcl)"
puts "   :header-rows: 1"
puts ""
puts "   * - Group"
puts "     - Cells"
puts "     - Placed within x, y (um)"
puts "     - Driving a load"
set total 0
set connected 0
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set counts {}
  set xs {}
  set ys {}
  set used 0
  foreach cell $cells {
    lassign $cell master x y flag
    dict incr counts $master
    lappend xs $x
    lappend ys $y
    incr used $flag
  }
  set text [join [lmap master [lsort [dict keys $counts]] {string cat [regsub {_ASAP7_75t_} $master { }] " x" [dict get $counts $master]}] ", "]
  set box [format "%.1f to %.1f, %.1f to %.1f" [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  puts "   * - ``$group``"
  puts "     - $text"
  puts "     - $box"
  puts "     - $used of [llength $cells]"
  incr total [llength $cells]
  incr connected $used
}
puts ""
puts "spare list: $total spares, $connected with a load"
