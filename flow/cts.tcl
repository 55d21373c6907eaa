source flow/setup.tcl
source flow/scan.tcl
source flow/query.tcl
source flow/tie_rule.tcl
read_stage 3_place
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# The memories' clock pins leave the tree while it is built, because the tree builder would put them
# on one tree with the clock gates and delay the free registers to match it.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend memory_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [dict size $memory_pins] memories off the tree"

# clock tree on M5 and above, from strong buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  {*}[setting CTS_ARGS {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40}]
set_propagated_clock [all_clocks]
elapsed "clock tree"
source flow/clock.tcl

# Small gated branches lose the tree the builder gives them (three buffers of the root's strength
# at the least, for a gate with 8 registers at the median), and their gates are aimed so that their
# registers arrive with the free tree's.
set flattened [flatten_gated_branches [setting FLATTEN_MAX_SINKS 32]]
# sign-off bounds clock slew at 60 ps at TT; the target leaves room for the slow corner's estimate
size_flattened $flattened [setting FLATTEN_SLEW_PS 55]

# scan links leaf by leaf
restitch_by_leaf 8

balance_flattened $flattened
elapsed "gated branches"

# Each memory gets a buffer of its own by its clock pin, fed from a tree net that reaches it the
# memory lead ahead of the mean arrival at the registers that drive its inputs. The lead covers
# the memories' 50 ps hold time, so their inputs need few hold buffers.
set memory_lead [setting MEMORY_LEAD 50]
find_taps
set index 0
set memories {}
foreach master [list $data_ram $pair_ram] {
  foreach cell [get_cells -filter "ref_name==$master"] {
    set memory [sta::sta_to_db_inst $cell]
    set drivers {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat] {
      if {[get_property $pin is_register_clock] && [get_property [get_cells -of_objects $pin] ref_name] ni [list $data_ram $pair_ram]} {
        lappend drivers [arrival $pin]
      }
    }
    set sum 0.0
    foreach value $drivers { set sum [expr {$sum + $value}] }
    set target [expr {$sum / [llength $drivers] - $memory_lead}]

    # buffer outside the halo, level with the clock pin
    set pins [dict get $memory_pins $memory]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set box [$memory getBBox]
    set offset [expr {int(3.5 * $dbu)}]
    set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set tap [move_to_tap [$buffer findITerm A] $target $x $pin_y 50 0.65]
    lappend memories [list $cell $buffer $target $x $pin_y $tap [llength $drivers]]
    incr index
  }
}

# three passes with each buffer's delay as found
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set placed {}
  foreach item $memories {
    lassign $item cell buffer target x y tap drivers
    lassign $tap inst score tap_arrival distance
    set actual [arrival [lindex [get_pins -of_objects $cell -filter "is_register_clock==1"] 0]]
    puts [format "clock: %s, %d drivers, target %.1f ps, arrival %.1f ps from %s, %.0f um away" [get_full_name $cell] $drivers \
      $target $actual [$inst getName] $distance]
    if {$pass < 3} {
      set tap [move_to_tap [$buffer findITerm A] $target $x $y [expr {$actual - $tap_arrival - 0.65 * $distance}] 0.65]
    }
    lappend placed [list $cell $buffer $target $x $y $tap $drivers]
  }
  set memories $placed
}
elapsed "memory taps"

# late port registers' branches against the median port register, then early ones against the mean
balance_port_branches [setting BALANCE_TOLERANCE 20]
delay_early_branches [setting BALANCE_TOLERANCE 20] 4
elapsed "port branches"

detailed_placement -max_displacement {60 60}

# Port budgets now count from the tree's mean arrival, so the constraints are read again once the
# tree is final (a later change to the tree moves the reference pin's arrival under them).
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
check_constraints
admission_margin
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
elapsed "constraints again"

# setup, then hold at both corners with the delay cells free
if {[setting SKIP_REPAIR 0]} {
  write_db $build/4_cts.odb
  exit
}
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 12] -allow_setup_violations
set_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {60 60}
check_placement -verbose
check_macros
global_connect
check_supplies
elapsed "repair"

write_db $build/4_cts.odb

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.txt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -format slack_only -digits 1
  report_checks -scenes $scene -path_delay min -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
