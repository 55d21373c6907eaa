# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and a coarse mesh on M7 to M9.
# The supply pins sit on M9.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Every macro gets a ring on M5 and M6 inside its halo, and M5 straps over it that reach its M4 pins.
# The ring meets the core grid at the M7 straps that cross it, so the M7 pitch stays under the
# width of the smallest ring less one strap.
# The rows stop at the macros' halo, so under the banks the last row's VSS rail lies on the halo's
# edge. With the grid's halo equal to the rows' halo, the core straps stopped one rail short and
# that rail got no via along the whole bank row. The grid's halo is one row shorter above and below.
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double([$block getDbUnitsPerMicron])}]
set grid_halo_y [expr {$macro_halo - $row_height}]
foreach master [list $data_ram $pair_ram] {
  define_pdn_grid -name $master -macro -cells $master -halo [list $macro_halo $grid_halo_y $macro_halo $grid_halo_y]
  add_pdn_ring -grid $master -layers {M5 M6} -widths {0.504 0.544} -spacings {0.32 0.32} -core_offsets {0.24 0.24}
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5 -extend_to_core_ring
  add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0 -extend_to_core_ring
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
