source flow/libraries.tcl
read_db $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# MACRO SEARCH
set level_masters {4 fakeregfile_32x46 5 fakeregfile_64x64 6 fakeregfile_64x64 7 fakeregfile_128x64}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane\[?(\d)} $name -> lane] || ![regexp {u_level(\d)} $name -> level]} {
    error "macro $name has no lane or level in its path"
  }
  if {[[$inst getMaster] getName] ne [dict get $level_masters $level]} {
    error "macro $name of level $level is a [[$inst getMaster] getName]"
  }
  dict set macros $lane $level $inst
}
set lanes [dict size $macros]
foreach lane [dict keys $macros] {
  if {[dict size [dict get $macros $lane]] != 4} {
    error "lane $lane has [dict size [dict get $macros $lane]] macros, not four"
  }
}

# MACRO ROW
# Each pair faces its pins across a 28 um channel: level 4 (MY) and level 5 (R0), level 6 (MY) and level 7 (R0).
# One lane puts the pairs either side of a 44 um window under the stream input pins, centred on the core.
# Two lanes abut levels 5 and 6, and lane 1 is lane 0's mirror image about a 40 um middle gap.
set channel 28.0
if {$lanes == 1} {
  set window 44.0
  set order [list 4 MY 0.0 5 R0 $channel 6 MY $window 7 R0 $channel]
} else {
  set middle 40.0
  set order [list 4 MY 0.0 5 R0 $channel 6 MY 0.0 7 R0 $channel]
}
set lane_width 0.0
set west_width 0.0
foreach {level orientation gap} $order {
  set master [[dict get $macros 0 $level] getMaster]
  set lane_width [expr {$lane_width + $gap + [$master getWidth] / double($dbu)}]
  if {$level == 5} {
    set west_width $lane_width
  }
}
if {$lanes == 1} {
  set outer [expr {($core_left + $core_right) / 2.0 - $window / 2.0 - $west_width - $core_left}]
} else {
  set outer [expr {max(0.0, ($core_width - $lanes * $lane_width - ($lanes - 1) * $middle) / 2.0)}]
}
puts [format "MACROS lane width %.2f um outer gap %.2f um" $lane_width $outer]

# Pins of the register files sit on M4 tracks (pitch 0.048 um), so each origin is snapped down to that grid.
set track [expr {round(0.048 * $dbu)}]
set x [expr {$core_left + $outer}]
foreach {level orientation gap} $order {
  set x [expr {$x + $gap}]
  foreach lane [dict keys $macros] {
    set inst [dict get $macros $lane $level]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {(([$core yMax] - [$master getHeight]) / $track) * $track / double($dbu)}]
    if {$lane == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    } else {
      set mirrored [expr {$core_left + $core_right - $x - $width}]
      set flipped [expr {$orientation eq "MY" ? "R0" : "MY"}]
      place_macro -macro_name [$inst getName] -location [list $mirrored $y] -orientation $flipped -exact
    }
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $width}]
}

# HALOS AND NARROW GAPS
# Rows shorter than 14 um beside a macro would get no taps, so they are removed and covered by a hard blockage.
set halo 1.08
set shortest 14.0
set edges [list [list $core_left $core_left $core_top]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
lappend edges [list $core_right $core_right $core_top]
set edges [lsort -real -index 0 $edges]
for {set i 1} {$i < [llength $edges]} {incr i} {
  lassign [lindex $edges [expr {$i - 1}]] - left_end left_bottom
  lassign [lindex $edges $i] right_start - right_bottom
  set gap [expr {$right_start - $left_end}]
  set row_length [expr {$gap - ($left_end > $core_left ? $halo : 0) - ($right_start < $core_right ? $halo : 0)}]
  if {$gap > 0.001 && $row_length < $shortest} {
    set bottom [expr {max($left_bottom, $right_bottom) - $halo}]
    odb::dbBlockage_create $block [expr {round($left_end * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right_start * $dbu)}] [$core yMax]]
    puts [format "MACROS hard blockage %.2f um wide from x %.2f" $gap $left_end]
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $shortest

# PINS
# Every signal pin has a fixed slot computed from its interface and bit index, so that the block's LEF stays the
# same from build to build. North and south pins sit on M5 tracks and west pins on M4 tracks.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {![llength $bits]} {
    error "no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set track 0.048
set track_offset 0.012
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_long 0.084
set pin_short 0.024
set placed [dict create]

proc place_slots {slots layer pitch_tracks edge} {
  global track track_offset die_top die_middle die_centre_y pin_long pin_short placed
  set pitch [expr {$pitch_tracks * $track}]
  set span [expr {([llength $slots] - 1) * $pitch}]
  set centre [expr {$edge eq "west" ? $die_centre_y : $die_middle}]
  set first [expr {$track_offset + round(($centre - $span / 2.0 - $track_offset) / $track) * $track}]
  set index 0
  foreach name $slots {
    set along [expr {$first + $index * $pitch}]
    incr index
    if {$name eq "-"} {
      continue
    }
    if {[dict exists $placed $name]} {
      error "port $name has two pin slots"
    }
    switch $edge {
      north { set location [list $along [expr {$die_top - $pin_long / 2.0}]] ; set size [list $pin_short $pin_long] }
      south { set location [list $along [expr {$pin_long / 2.0}]] ; set size [list $pin_short $pin_long] }
      west { set location [list [expr {$pin_long / 2.0}] $along] ; set size [list $pin_long $pin_short] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    dict set placed $name [list $edge $along]
  }
  return [list $first [expr {$first + $span}]]
}

# Stream bytes each carry their tkeep bit on the east side, and handshakes close the row at its east end.
# Both edges start at the same track, so that tdata[k] and tkeep[k] line up across the die.
proc stream_slots {prefix sideband} {
  set data [port_bits ${prefix}_tdata]
  set keep [port_bits ${prefix}_tkeep]
  set slots {}
  for {set byte 0} {$byte < [llength $keep]} {incr byte} {
    lappend slots {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $keep $byte]
  }
  foreach pattern $sideband {
    lappend slots {*}[port_bits ${prefix}_$pattern]
  }
  return $slots
}
set stream_pitch 10
set north [stream_slots s_axis {tvalid tready tlast tdest}]
set south [stream_slots m_axis {tvalid tready tlast tid tuser}]
lappend north {*}[lrepeat [expr {[llength $south] - [llength $north]}] -]
lassign [place_slots $south M5 $stream_pitch south] stream_left stream_right
place_slots $north M5 $stream_pitch north
puts [format "PINS stream pitch %.3f um from x %.3f to %.3f um" [expr {$stream_pitch * $track}] $stream_left $stream_right]

# The west pins fill the edge, so a level 4 macro standing at that edge would block them.
if {$outer < $shortest} {
  error "a level 4 macro stands at the west edge, clear of the west pins only with an outer gap of $shortest um"
}

# West edge from south to north: scan, AXI4-Lite channels in channel order, then the clocks. The AXI4-Lite
# block is centred on the edge, where the configuration registers sit, and cfg_clk is its neighbour.
# Two empty slots on either side of the clock pair keep the clocks clear of the reset and bus pins.
set west [list {*}[port_bits scan_en] {*}[port_bits scan_in] {*}[port_bits scan_out]]
foreach channel {{awaddr awvalid awready} {wdata wstrb wvalid wready} {bresp bvalid bready}
                 {araddr arvalid arready} {rdata rresp rvalid rready}} {
  foreach signal $channel {
    lappend west {*}[port_bits s_axil_$signal]
  }
}
lappend west {*}[port_bits cfg_rst_n] - - {*}[port_bits cfg_clk] {*}[port_bits clk] - - {*}[port_bits rst_n]
set west_pitch 9
lassign [place_slots $west M4 $west_pitch west] west_bottom west_top
puts [format "PINS west pitch %.3f um from y %.3f to %.3f um" [expr {$west_pitch * $track}] $west_bottom $west_top]

# Every signal port must have exactly one slot.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $placed $name]} {
    error "port $name has no pin slot"
  }
  if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "FIRM"} {
    error "port $name has [llength [$bterm getBPins]] pins or an unfixed one"
  }
}
puts "PINS placed [dict size $placed] signal pins"

write_db $::env(BUILD)/3_macros.odb
