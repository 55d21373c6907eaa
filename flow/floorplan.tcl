source flow/setup.tcl
source flow/scan.tcl
source flow/query.tcl
source flow/tie_rule.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc
set_parasitics

# scan flops before sizing, because they set the cell area
set synchronizer_flops [read_synchronizer_flops $build/1_synth_synchronizers.txt]
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
# the tie rule's spares go in at placement, and are counted here
set spares [spare_area]
set cell_area [expr {$cell_area + $spares}]
set utilization 0.52
set aspect 2.3
set margin 2.16
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {sqrt($core_needed / $aspect)}]
for {set step 0} {$step < 20} {incr step} {
  set die_width [expr {$aspect * $die_height}]
  set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set die_height [expr {$die_height * sqrt($core_needed / $core_area)}]
}
set die_height [expr {round($die_height / 0.54) * 0.54}]
set die_width [expr {round($aspect * $die_height / 0.432) * 0.432}]
puts [format "floorplan: cells %.0f um2 (spares %.1f um2), macros %.0f um2, die %.3f x %.3f um" $cell_area $spares $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
set core_width [expr {$core_right - $core_left}]

# macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
set banks [macros_of $data_ram]
set pair_rams [macros_of $pair_ram]
if {[llength $banks] != 8 || [llength $pair_rams] != 12} {
  error "floorplan: found [llength $banks] $data_ram and [llength $pair_rams] $pair_ram, expected 8 and 12"
}

# North band: the port registers, fill buffer and response queue at no more than 45% density,
# with the banks' halo inside it. Its contents are the band's registers and the gates that drive them.
set north_band_cells {g_slice*.u_data_slice.* u_resp_queue.*}
set macro_halo 2.16
set north_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pattern $north_band_cells {
    if {[string match $pattern [$inst getName]]} {
      dict set north_cells [$inst getName] $inst
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        foreach driver [[$data getNet] getITerms] {
          if {[$driver isOutputSignal]} { dict set north_cells [[$driver getInst] getName] [$driver getInst] }
        }
      }
      break
    }
  }
}
set north_area 0.0
dict for {name inst} $north_cells {
  set master [$inst getMaster]
  set north_area [expr {$north_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set north_depth [expr {max(17.0, $north_area / (0.45 * $core_width) + $macro_halo)}]
puts [format "floorplan: north band %.0f um2 of cells, %.2f um deep" $north_area $north_depth]

# One row of data banks, paired face to face so that each pair's pins share a channel.
# Bank b sits under byte slice b of the north pins.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pin_channel 14.256
set pair_gap [expr {2 * $macro_halo + 1.728}]
set row_width [expr {8 * $bank_width + 4 * $pin_channel + 3 * $pair_gap}]
set side_gap [snap [expr {($core_width - $row_width) / 2}] 0.432]
set bank_y [snap [expr {$core_top - $north_depth - $bank_height}] 2.16]
set x [expr {$core_left + $side_gap}]
set bank_slices {}
foreach {west east} $banks {
  place_at $west $x $bank_y MY
  set west_x $x
  set x [snap [expr {$x + $bank_width + $pin_channel}] 0.432]
  place_at $east $x $bank_y R0
  set channel_middle [expr {($west_x + $bank_width + $x) / 2}]
  lappend bank_slices [list [expr {$west_x - $pair_gap / 2}] $channel_middle] [list $channel_middle [expr {$x + $bank_width + $pair_gap / 2}]]
  set x [snap [expr {$x + $bank_width + $pair_gap + 0.431}] 0.432]
}
set row_left [expr {$core_left + $side_gap}]
set row_right [expr {$x - $pair_gap}]
lset bank_slices 0 0 $row_left
lset bank_slices 7 1 $row_right

# South band: the tag and sketch memories in one cluster on the south edge, west and centre,
# paired face to face with their logic in the channels between them. The miss table takes the east.
set pair_width [expr {[[[lindex $pair_rams 0] getMaster] getWidth] / double($dbu)}]
set pair_channel 8.208
set cluster_y [expr {ceil($core_bottom / 2.16) * 2.16}]
set x [snap [expr {$core_left + $side_gap}] 0.432]
foreach {west east} $pair_rams {
  place_at $west $x $cluster_y MY
  set x [snap [expr {$x + $pair_width + $pair_channel + 0.431}] 0.432]
  place_at $east $x $cluster_y R0
  set x [snap [expr {$x + $pair_width + $pair_gap + 0.431}] 0.432]
}
set cluster_right [expr {$x - $pair_gap}]

# Soft blockages keep cells out of the mouths of the bank channels, where their buses turn.
set mouth 3.24
set bank_top [expr {$bank_y + $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set left [expr {[[$west getBBox] xMax] / double($dbu) + $macro_halo}]
  set right [expr {[[$east getBBox] xMin] / double($dbu) - $macro_halo}]
  foreach {low high} [list [expr {$bank_top - $mouth}] [expr {$bank_top + $macro_halo}] $bank_y [expr {$bank_y + $mouth}]] {
    set blockage [odb::dbBlockage_create $block [um $left] [um $low] [um $right] [um $high]]
    $blockage setSoft
  }
}

# pins
proc track_x {x} { return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] }
proc spread_pins {names left right y} {
  set count [llength $names]
  set pitch [expr {($right - $left) / $count}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [track_x [expr {$left + ($index + 0.5) * $pitch}]] $y] -pin_size {0.024 0.240}
    incr index
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set north_y [expr {$die_height - 0.120}]
set south_y 0.120

set lookup_pins [concat lkp_valid lkp_ready [bus lkp_key 32] [bus lkp_tag 8]]
set response_pins [concat resp_valid resp_ready resp_hit [bus resp_tag 8] fill_valid fill_ready [bus fill_id 6]]
set miss_pins [concat miss_valid miss_ready [bus miss_key 32] [bus miss_id 6]]
spread_pins [concat $lookup_pins $response_pins] [expr {$core_left + 1.0}] [expr {$row_left - 1.0}] $north_y
spread_pins $miss_pins [expr {$row_right + 1.0}] [expr {$core_right - 1.0}] $north_y
for {set slice 0} {$slice < 8} {incr slice} {
  set names {}
  for {set byte [expr {8 * $slice}]} {$byte < 8 * $slice + 8} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend names "resp_data\[$bit\]" }
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend names "fill_data\[$bit\]" }
  }
  lassign [lindex $bank_slices $slice] left right
  spread_pins $names $left $right $north_y
}

set south_pins [concat clk rst_n pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
spread_pins $south_pins [expr {$cluster_right + $macro_halo + 4.0}] [expr {$core_right - 4.0}] $south_y

check_macros

# Taps, with rows cut back round the macros. The gap between two pairs of memories standing back
# to back keeps 1.7 um of rows between the halos, too short for a register and its padding, so
# those rows go.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 3.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
check_supplies

write_db $build/2_floorplan.odb
