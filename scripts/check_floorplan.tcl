# Holds a placed database to the floorplan, pin and scan targets. Every finding is printed and
# the script exits with 1 if there is any.
set database $::env(ODB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set core [$block getCoreArea]

# outline, long side north
set aspect [expr {[$die dx] / double([$die dy])}]
puts [format "outline %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 2.3) > 0.02} { fault [format "aspect %.3f is not 2.3" $aspect] }

# utilization of the core by cells, taps and macros; fill cells after routing are not counted
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 51.5 || $utilization > 70.0} { fault [format "utilization %.1f%% outside 51.5 to 70" $utilization] }

# macros: counts, orientations, data banks in one row paired face to face
set banks {}
set pair_rams {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {[$inst getOrient] ni {R0 MY}} { fault "[$inst getName] is [$inst getOrient]" }
  if {$name eq "fakeram7_256x256"} { lappend banks [list [[$inst getBBox] xMin] $inst] }
  if {$name eq "fakeregfile_128x64"} { lappend pair_rams [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $banks] != 8} { fault "[llength $banks] data banks" }
if {[llength $pair_rams] != 12} { fault "[llength $pair_rams] two-port memories" }
set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
set bank_y [[[lindex $banks 0] getBBox] yMin]
set index 0
foreach inst $banks {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} { fault "bank [$inst getName] at position $index is [$inst getOrient], not $expected" }
  if {[[$inst getBBox] yMin] != $bank_y} { fault "bank [$inst getName] is out of the row" }
  incr index
}
foreach {west east} $banks {
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 12.0 || $channel > 16.0} { fault [format "pin channel %.2f um between [$west getName] and [$east getName]" $channel] }
}
set north_depth [um [expr {[$core yMax] - [[[lindex $banks 0] getBBox] yMax]}]]
puts [format "north band %.2f um" $north_depth]
if {$north_depth < 17.0} { fault [format "north band %.2f um is under 17" $north_depth] }
foreach item $pair_rams {
  set inst [lindex $item 1]
  if {[[$inst getBBox] yMax] > $bank_y} { fault "[$inst getName] is not in the south band" }
}

# keep-outs: no standard cell within the macros' halo
set halo [expr {round(2.16 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fault "[$inst getName] lies in the halo of [$macro getName]" }
    }
  }
}
if {$intruders > 5} { fault "$intruders cells in all lie in macro halos" }
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 8} { fault "$soft soft blockages at the bank channel mouths, expected 8" }

# pins: sides, layers, and the north order of the tile
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set north [concat lkp_valid lkp_ready [bus lkp_key 32] [bus lkp_tag 8] \
  resp_valid resp_ready resp_hit [bus resp_tag 8] fill_valid fill_ready [bus fill_id 6]]
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend north "resp_data\[$bit\]" }
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend north "fill_data\[$bit\]" }
}
lappend north miss_valid miss_ready {*}[bus miss_key 32] {*}[bus miss_id 6]
set previous -1
foreach name $north {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fault "no port $name"; continue }
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} { fault "$name is not on the north edge"; continue }
  if {[$box xMin] <= $previous} { fault "$name is out of the tile's order" }
  set previous [$box xMin]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} { fault "$name is on $layer" }
    }
  }
  if {$name ni $north && [$box yMin] != [$die yMin]} { fault "$name is not on the south edge" }
}
for {set slice 0} {$slice < 8} {incr slice} {
  set bank [[lindex $banks $slice] getBBox]
  set pin [[$block findBTerm "resp_data\[[expr {64 * $slice + 32}]\]"] getBBox]
  set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$middle < [$bank xMin] - 8 * $dbu || $middle > [$bank xMax] + 8 * $dbu} { fault "byte slice $slice is not over bank $slice" }
}

# supply pins on the mesh above M7
foreach net {VDD VSS} {
  set found 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ni {M8 M9}} { fault "$net pin on [[$shape getTechLayer] getName]" }
        incr found
      }
    }
  }
  if {!$found} { fault "$net has no block pin" }
}

# scan chains: nine, from scan_in to scan_out, through every scan flop once; repair buffers may sit on the links
proc chain_step {net} {
  set seen {}
  set nets [list $net]
  set found {}
  set port ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] } }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { lappend found $inst }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $port]
}
set linked {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [chain_step $net] next port
    if {[llength $next] > 1} { fault "chain $chain forks at [[lindex $next 0] getName]"; break }
    if {![llength $next]} break
    set next [lindex $next 0]
    if {[dict exists $linked [$next getName]]} { fault "chain $chain meets [$next getName] twice"; break }
    dict set linked [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$port ne "scan_out\[$chain\]"} { fault "chain $chain does not end on scan_out\[$chain\]" }
  puts "chain $chain: $length flops"
  if {$length == 0} { fault "chain $chain is empty" }
}
set unlinked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $linked [$inst getName]]} { incr unlinked }
}
if {$unlinked} { fault "$unlinked scan flops are on no chain" }

# synchronizer flops, as synthesis listed them: plain flops, on no chain and driving no link
set synchronizer_file [file join [file dirname $database] 1_synth_synchronizers.txt]
if {[info exists ::env(SYNCHRONIZERS)]} { set synchronizer_file $::env(SYNCHRONIZERS) }
set synchronizers {}
if {[catch {open $synchronizer_file} channel]} {
  fault "no synchronizer list $synchronizer_file"
} else {
  set synchronizers [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $synchronizers]} { fault "$synchronizer_file lists no synchronizer flop" }
}
set plain 0
foreach line $synchronizers {
  set name [string map {[ \\[ ] \\]} $line]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fault "synchronizer flop $name is not in the database"; continue }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    fault "synchronizer flop $name is a scan flop ($master)"
  } elseif {![string match *DFF* $master]} {
    fault "synchronizer flop $name is not a flop ($master)"
  } else {
    incr plain
  }
  if {[dict exists $linked $name]} { fault "synchronizer flop $name is on chain [dict get $linked $name]" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [chain_step [$iterm getNet]] next port
    if {[llength $next] || $port ne ""} { fault "synchronizer flop $name drives a chain link" }
  }
}
puts "synchronizer flops: $plain plain of [llength $synchronizers]"

# routing layers of the flow
source flow/layers.tcl
set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  lassign $layers bottom top
  if {[dict get $levels $top] > 7} { fault "$kind routing reaches $top, above M7" }
}

if {[llength $faults]} {
  puts "check_floorplan: FAIL, [llength $faults] findings"
  exit 1
}
puts "check_floorplan: PASS"
