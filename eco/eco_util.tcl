# Procedures shared by the ECO stage's sessions (eco/eco.tcl, eco/eco_route.tcl, eco/eco_check.tcl
# and eco/eco_repair.tcl).

# the non-empty lines of a file, trimmed; a missing file is an error unless missing_ok is set,
# when it reads as no lines
proc read_lines {path {missing_ok 0}} {
  set lines {}
  if {$missing_ok && ![file exists $path]} { return $lines }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} { lappend lines [string trim $line] }
  }
  close $stream
  return $lines
}

# the half perimeter, in database units, of the box around the centres of the instances that a
# net's pins belong to; -1 for a net with fewer than two such pins
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return -1 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# the shapes of a wire in path order, each as {via tech-or-block-via {x y} x1 y1 x2 y2} or
# {wire layer {} x1 y1 x2 y2}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] {} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}
# the box around the shapes, {x1 y1 x2 y2}, or {} for none
proc shapes_box {shapes} {
  set box {}
  foreach shape $shapes {
    lassign $shape kind object point u1 v1 u2 v2
    if {$box eq {}} {
      set box [list $u1 $v1 $u2 $v2]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    }
  }
  return $box
}

# a special wire on the net with the given shapes, as wire_shapes lists them; returns their count
proc special_wire {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object point u1 v1 u2 v2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$point NONE
    } else {
      odb::dbSBox_create $swire $object $u1 $v1 $u2 $v2 NONE
    }
  }
  return [llength $shapes]
}
