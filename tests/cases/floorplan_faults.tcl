# A placed database with faults that check_floorplan must find: a bank turned to R180, a north pin
# moved to the south edge, a scan link cut, and the request synchronizer's second stage made a scan
# flop at the head of chain 0.
read_db $::env(ODB)
set block [ord::get_db_block]
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { set bank $inst; break }
}
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM
place_pin -pin_name lkp_valid -layer M5 -location {100.044 0.12} -pin_size {0.024 0.240}

# the request synchronizer's second stage as a scan flop
set name u_apb_bridge.u_request_sync.q_reg
set plain [$block findInst $name]
set nets {}
foreach pin {D CLK QN} { dict set nets $pin [[$plain findITerm $pin] getNet] }
lassign [$plain getLocation] x y
$plain rename "$name.plain"
set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
odb::dbInst_destroy $plain
dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
[$scan findITerm SE] connect [[$block findBTerm scan_en] getNet]
$scan setLocation $x $y
$scan setPlacementStatus PLACED

# first flop of chain 0, through any buffers after scan_in[0]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set head ""
while {$head eq ""} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { set head [$iterm getInst] }
    if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
  }
  if {$head eq "" && $next eq "NULL"} { error "floorplan_faults: scan_in\[0\] reaches no flop" }
  if {$head eq ""} { set net $next }
}
[$head findITerm SI] disconnect
[$head findITerm SI] connect [dict get $nets QN]
[$scan findITerm SI] connect $net

foreach inst [$block getInsts] {
  if {$inst eq $scan || $inst eq $head} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
}

write_db $::env(FAULTS_ODB)
