# spare cells of the tie rule and the admission loop's margin for it

# Each group stands by the registers that its part of the rule reads. The gates are those of the
# rule's netlist with one more of each type, and the flops are exactly the limit register's eight.
set spare_groups {
  limit {
    SDFHx1 SL 8  OAI22x1 L 9  INVx3 SL 9
    AND5x1 L 3  AND4x1 L 3  NOR2x1 L 2  INVx1 L 3  AND2x2 L 4  NAND2x1 L 4  OR2x2 L 3
    HB1xp67 L 4  BUFx2 L 2
  }
  readback {AO22x1 L 2  AO211x2 L 2  AO21x1 L 7  AND2x2 L 2  HB1xp67 L 2}
  table {NOR2x1 SL 9  XOR2x1 SL 8  AO21x1 SL 7  AND2x2 SL 5  AOI21x1 SL 2  BUFx4f SL 2  BUFx2 SL 1}
  estimate {BUFx2 SL 5}
  row0 {XNOR2x1 SL 5}
  row1 {XNOR2x1 SL 5}
  row2 {XNOR2x1 SL 5}
  row3 {XNOR2x1 SL 5}
  equal {AND4x1 SL 5  OR4x1 SL 2  BUFx2 SL 1}
  join {AO21x1 SL 2  BUFx2 SL 1}
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_masters {} {
  set masters {}
  dict for {group cells} $::spare_groups {
    foreach {type vt count} $cells {
      for {set index 0} {$index < $count} {incr index} {
        lappend masters [list $group ${type}_ASAP7_75t_$vt "spare_${group}_${type}_$index"]
      }
    }
  }
  return $masters
}

# area of the spares and their tie cells, in um2, for sizing the floorplan
proc spare_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tie [$db findMaster $::spare_tie]
  set area 0.0
  foreach spare [spare_masters] {
    foreach master [list [$db findMaster [lindex $spare 1]] $tie] {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# Where each group stands: the limit's flops and decode by the register file's write data, the
# read-back by the bridge's read hold, the table compare by the candidate's key bits 31:24 and the
# join by the gate that ends the compare. The estimate's bits are buffered by their registers and
# each row's bit compares stand by that row's counter, because those registers start the admission
# loop: unbuffered, the four compares on each estimate bit took 100 ps from it.
proc spare_anchor {group} {
  switch -glob $group {
    limit { return [centre_of [register_flops reg_write_data 0 7]] }
    readback { return [centre_of [register_flops u_apb_bridge.read_hold 0 7]] }
    table { return [centre_of [register_flops l5_key 24 31]] }
    estimate { return [centre_of [register_flops l5_candidate_estimate 0 3]] }
    row* {
      set row [string range $group 3 end]
      return [centre_of [register_flops l5_victim_counts [expr {4 * $row}] [expr {4 * $row + 3}]]]
    }
    equal { return [centre_of [concat [register_flops l5_candidate_estimate 0 3] [register_flops l5_victim_counts 0 15]]] }
    join { return [centre_of [list [net_driver [admission_compare_end]]]] }
  }
  error "spares: no anchor for group $group"
}

# Spares of a group in columns of six rows round its anchor, each with its tie cell beside it; the
# detailed placer then legalizes them.
proc place_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(0.270 * $dbu)}]
  set column [expr {round(1.512 * $dbu)}]
  dict for {group cells} $::spare_groups {
    lassign [spare_anchor $group] x y
    set members [lmap spare [spare_masters] { if {[lindex $spare 0] ne $group} continue; lindex $spare 2 }]
    set columns [expr {([llength $members] + 5) / 6}]
    set index 0
    foreach name $members {
      set spare_x [expr {$x + ($index / 6 - $columns / 2) * $column}]
      set spare_y [expr {$y + ($index % 6 - 3) * $row}]
      foreach inst [list [$block findInst $name] [$block findInst ${name}_tie]] {
        if {$inst eq "NULL"} continue
        $inst setLocation $spare_x $spare_y
        $inst setPlacementStatus PLACED
        set spare_x [expr {$spare_x + round(0.648 * $dbu)}]
      }
      incr index
    }
  }
}

# The spares go in after global placement, ahead of the scan chains, so that the flops join a chain
# and the tree. A flop takes the write data's clock net and the scan enable; every other input is
# tied by tie_spares once the design's own tie cells have been split. The gates are left to no
# repair, and the flops stay free, since the tree builder stops on a dont_touch sink.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock [pin_net [flop_named {reg_write_data[0]$_*}] CLK]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach spare [spare_masters] {
    lassign $spare group master name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: $name could not be created" }
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
    }
  }
  place_spares
  puts "spares: [llength [spare_masters]] cells, [format %.1f [spare_area]] um2 with their tie cells"
}

proc tie_spares {} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  set tied 0
  foreach spare [spare_masters] {
    set inst [$block findInst [lindex $spare 2]]
    set tie [odb::dbInst_create $block $tie_master "[$inst getName]_tie"]
    set net [odb::dbNet_create $block "[$inst getName]_tie_net"]
    [$tie findITerm L] connect $net
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      $iterm connect $net
      incr tied
    }
  }
  # global connection passes over dont_touch cells
  global_connect
  foreach spare [spare_masters] {
    set inst [$block findInst [lindex $spare 2]]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    [$block findInst "[$inst getName]_tie"] setDoNotTouch 1
    [$block findNet "[$inst getName]_tie_net"] setDoNotTouch 1
  }
  place_spares
  puts "spares: $tied inputs tied"
}

# The tie term will join the admission compare's end and load the L5 counter registers, which took
# 150 ps from that path at SS in the ECO revision's first layout. Paths through the end are
# repaired to that margin; sign-off's constraints stay as they are.
proc admission_margin {} {
  set margin [expr {[info exists ::env(FLOW_ADMISSION_MARGIN_PS)] ? $::env(FLOW_ADMISSION_MARGIN_PS) : 150}]
  set net [admission_compare_end]
  set_max_delay -through [get_nets [$net getName]] [expr {$::env(FLOW_CLOCK_PS) - $margin}]
  puts "admission margin: $margin ps through [$net getName]"
}
