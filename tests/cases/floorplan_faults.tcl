# A placed database with faults that check_floorplan must find: a bank turned to R180, a north pin
# moved to the south edge, and a scan link cut.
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
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
}
write_db $::env(FAULTS_ODB)
