set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set design $::env(DESIGN)
set_thread_count $::env(FLOW_THREADS)
set stage_start [clock seconds]
proc elapsed {step} { puts "elapsed: $step at [expr {[clock seconds] - $::stage_start}] s" }

set data_ram fakeram7_256x256
set pair_ram fakeregfile_128x64
set vts {R L SL}
source flow/layers.tcl
# filler cells of each threshold voltage
set filler_cells {}
foreach vt $vts { lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# views
source $platform/liberty_suppressions.tcl
# the fast libraries lack a few arcs of the slow ones, and the memories' one view serves both corners
suppress_message STA 1111
suppress_message STA 1140
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$data_ram.lef
read_lef $platform/lef/$pair_ram.lef

# corners, with the memories' typical view in both
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/$data_ram.lib
  read_liberty -corner $corner $lib_dir/$pair_ram.lib
}

# The flow stops on any warning while the constraints are read, because such a warning names an
# object that does not exist, and on any finding of check_setup.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { error "constraints: $message" }
  if {[regexp {WARNING STA-} $text]} { error "constraints: $sdc was read with warnings" }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[string trim $text] ne ""} { error "constraints: check_setup is not clean" }
}

# M8 and M9 have no resistance in the platform, which stops the grid analysis
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_constraints constraints/func.sdc
  set_parasitics
}

# every supply pin on its net, and each net in one piece
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "supplies: [llength $open] supply pins are unconnected, first [lindex $open 0]" }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# macros fixed inside the core, apart, and in R0 or MY only
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { error "macros: [join $faults {; }]" }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# cells kept out of repair
set dont_use_cells {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL* TIE*} {
  lappend dont_use_cells {*}[get_lib_cells $pattern]
}

# Hold repair that keeps delay cells off paths near their setup limit. The resizer weighs a delay
# cell against the setup slack with the cell's delay at the fast corner, about a third of its delay
# at SS: with a 5 ps setup margin an HB4xp67 still took 137 ps of a 178 ps path at SS. The first
# pass keeps the cells to branches with 150 ps to spare, and the second takes what it leaves.
proc repair_hold {hold_margin} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 150
  repair_timing -hold -hold_margin $hold_margin -setup_margin 100
  set_dont_use [get_lib_cells HB*]
}
