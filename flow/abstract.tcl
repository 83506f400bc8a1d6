if {![info exists lef_file]} {
  source flow/libraries.tcl
  read_db $::env(LEF_DB)
  set lef_file $::env(LEF_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# TOOL ABSTRACT
# write_abstract_lef bounds its obstructions by the cells it finds, so they stop short of the die's east end and
# would move with placement. Its PIN section is kept and the OBS section is rebuilt from the die and the pins.
write_abstract_lef -bloat_occupied_layers $lef_file.tool
set stream [open $lef_file.tool]
set text [read $stream]
close $stream
file delete $lef_file.tool
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0 || ![regexp {\n  END\nEND ace\nEND LIBRARY\n*$} $text]} {
  error "write_abstract_lef gave no OBS section or an unexpected end"
}
set head [string range $text 0 $obs_start]

# PIN SHAPES
set holes [dict create]
set layer ""
foreach line [split $head "\n"] {
  if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    continue
  }
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    if {$layer eq ""} {
      error "pin rectangle without a layer: $line"
    }
    dict lappend holes $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}

# OBSTRUCTIONS
# Each layer is cut into slabs at every pin edge, and a slab is obstructed wherever no pin crosses it. Slabs with
# the same openings merge.
proc open_rects {die holes} {
  set xs [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set previous {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left} {
        lappend spans [list $y0 $y1]
      }
    }
    set gaps {}
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend gaps [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend gaps [list $bottom [$die yMax]]
    }
    if {[llength $previous] && [lindex $previous 1] eq $gaps} {
      lset previous 0 1 $right
    } else {
      if {[llength $previous]} {
        lappend rects $previous
      }
      set previous [list [list $left $right] $gaps]
    }
  }
  lappend rects $previous
  set result {}
  foreach slab $rects {
    lassign [lindex $slab 0] left right
    foreach gap [lindex $slab 1] {
      lappend result [list $left [lindex $gap 0] $right [lindex $gap 1]]
    }
  }
  return $result
}

proc microns {value dbu} {
  return [regsub {\.?0+$} [format %.3f [expr {$value / double($dbu)}]] {}]
}

# Implant obstructions cover the die for both cell flavours, so they do not depend on which cells are placed.
set obs "  OBS\n"
foreach layer {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7} {
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  append obs "    LAYER $layer ;\n"
  foreach rect [open_rects $die $layer_holes] {
    append obs "     RECT  [join [lmap value $rect {microns $value $dbu}]] ;\n"
  }
}
append obs "  END\nEND ace\nEND LIBRARY\n"

set stream [open $lef_file w]
puts -nonewline $stream "# Written by flow/abstract.tcl from the die, the pins and the power grid\n$head$obs"
close $stream
puts "ABSTRACT $lef_file pins on [join [lsort [dict keys $holes]] { }]"
