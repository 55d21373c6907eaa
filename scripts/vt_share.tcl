# SLVT share of the standard cells and the utilization of a placed database
set database $::env(ODB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # fill cells after routing count neither as cells nor in the utilization
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "vt_share: [$master getName] has no threshold flavour"
  }
  dict incr counts $vt
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $logic [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
puts [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# the specification allows at most 28% SLVT
if {$share > 28.0} {
  puts "vt_share: FAIL, SLVT above 28% of cells"
  exit 1
}
puts "vt_share: PASS"
