# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set placed_db [setting PLACED_DB build/ace/5_1_global_place.odb]
set floorplan_db [setting FLOORPLAN_DB build/ace/2_floorplan.odb]
set settings_files [setting FLOW_SETTINGS {flow/settings.tcl flow/floorplan.tcl}]
set chains_required [setting SCAN_STITCHED 0]

# TARGETS
# Each outline was sized at 53% starting utilization and is fixed from then on: ace at its RTL freeze, ace2 at its
# first floorplan (run r20). Cells added by a later recorded change go inside it, so the utilization at the
# floorplan is printed as a figure, and the outline is held to the frozen sizes.
set level [setting DESIGN ""]
set frozen {
  ace  {core {218.484 54.000} die {222.804 58.320} rows 200 starting 53.14 sized_by {the RTL freeze}}
  ace2 {core {304.074 75.870} die {308.394 80.190} rows 281 starting 52.99 sized_by {run r20}}
}
set target_utilization 53.0
set target_aspect 4.0
set aspect_tolerance 0.02
set narrowest_channel 14.0
set keepout_margin 1.0
set pin_window 40.0
set chain_count 8
set signal_layers {M2 M7}
set forbidden_layers {M8 M9 V7 V8}
set orientations {
  0 {4 MY 5 R0 6 MY 7 R0}
  1 {4 R0 5 MY 6 R0 7 MY}
}
set west_ports {clk cfg_clk rst_n cfg_rst_n s_axil_* scan_*}

# REPORTING
# Items that tb/pending lists as misses of this level (FLOORPLAN_MISSES) print MISS and do not fail the check, but
# each of them must still miss, so that a row is removed once its item passes.
set failures 0
set listed_misses [setting FLOORPLAN_MISSES ""]
set missed {}
proc pass {item text} { puts "PASS $item: $text" }
proc fail {item text} {
  if {$item in $::listed_misses} {
    lappend ::missed $item
    puts "MISS $item: $text (listed in tb/pending)"
    return
  }
  incr ::failures
  puts "FAIL $item: $text"
}
proc skip {item text} { puts "NOT CHECKED $item: $text" }
proc um {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file does not exist"
    puts "FLOORPLAN CHECK FAILED"
    exit 1
  }
}

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# FLOW SETTINGS
# Only plain 'set NAME VALUE' lines are read, and the first file that sets a name wins.
set flow_settings {}
foreach file $settings_files {
  if {![file exists $file]} continue
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+([^\s;\[\$]+)\s*$} $line -> name value] && ![dict exists $flow_settings $name]} {
      dict set flow_settings $name [list $value $file]
    }
  }
  close $handle
}

proc flow_setting {item names wanted} {
  foreach name $names {
    if {![dict exists $::flow_settings $name]} continue
    lassign [dict get $::flow_settings $name] value file
    if {[string is double -strict $value] && [string is double -strict $wanted] ? abs($value - $wanted) < 1e-6 : $value eq $wanted} {
      pass $item "$name = $value in $file"
    } else {
      fail $item "$name = $value in $file, the target is $wanted"
    }
    return
  }
  skip $item "none of [join $names {, }] is set in [join $::settings_files {, }]"
}

flow_setting utilization_setting {utilization core_utilization} [expr {$target_utilization / 100}]
flow_setting aspect_setting {aspect core_aspect} $target_aspect

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {![dict exists $frozen $level]} {
  fail utilization "DESIGN is '$level', which names no level with a frozen outline"
} else {
  puts [format "FIGURE utilization: %.2f%% of the core at the floorplan; the outline was sized at %.2f%% by %s" \
    $utilization [dict get $frozen $level starting] [dict get $frozen $level sized_by]]
}
odb::dbDatabase_destroy $floorplan

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
# Rows are cut around the macros, so they count by their distinct heights in the core.
set rows [llength [lsort -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]]
set text [format "core %s x %s um, %.3f:1, die %s x %s um, %d rows" [um [$core dx]] [um [$core dy]] $aspect \
  [um [$die dx]] [um [$die dy]] $rows]
set outline_faults {}
if {[dict exists $frozen $level]} {
  foreach {name box} [list core $core die $die] {
    lassign [dict get $frozen $level $name] width height
    if {[$box dx] != [ord::microns_to_dbu $width] || [$box dy] != [ord::microns_to_dbu $height]} {
      lappend outline_faults "$name is not the frozen $width x $height um"
    }
  }
  if {$rows != [dict get $frozen $level rows]} {
    lappend outline_faults "the frozen core has [dict get $frozen $level rows] rows"
  }
} else {
  lappend outline_faults "DESIGN is '$level', which names no level with a frozen outline"
}
if {abs($aspect / $target_aspect - 1) > $aspect_tolerance} {
  lappend outline_faults [format "aspect off %.0f:1 by more than %.0f%%" $target_aspect [expr {100 * $aspect_tolerance}]]
}
if {[llength $outline_faults]} { fail outline "$text; [join $outline_faults {; }]" } else { pass outline "$text, as frozen for $level" }

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail macros "the placed database holds no macro" }

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}

proc uncovered {rect boxes} {
  set left [list $rect]
  foreach box $boxes {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    set next {}
    foreach piece $left {
      lassign $piece x0 y0 x1 y1
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} { lappend next $piece; continue }
      if {$y0 < $by0} { lappend next [list $x0 $y0 $x1 $by0] }
      if {$by1 < $y1} { lappend next [list $x0 $by1 $x1 $y1] }
      set low [expr {max($y0, $by0)}]
      set high [expr {min($y1, $by1)}]
      if {$x0 < $bx0} { lappend next [list $x0 $low $bx0 $high] }
      if {$bx1 < $x1} { lappend next [list $bx1 $low $x1 $high] }
    }
    set left $next
  }
  return $left
}

# Each macro looks west, east, south and north for the nearest macro that overlaps it, else the core edge.
set channel_faults {}
set seen_channels {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west  { set edge [$core xMin]; set span [list $y0 $y1] }
      east  { set edge [$core xMax]; set span [list $y0 $y1] }
      south { set edge [$core yMin]; set span [list $x0 $x1] }
      north { set edge [$core yMax]; set span [list $x0 $x1] }
    }
    set facing "the $side core edge"
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      lassign [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] ox0 oy0 ox1 oy1
      if {$side in {west east}} {
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        if {$side eq "west" && $ox1 <= $x0 && $ox1 > $edge || $side eq "east" && $ox0 >= $x1 && $ox0 < $edge} {
          set edge [expr {$side eq "west" ? $ox1 : $ox0}]
          set span [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
          set facing [$other getName]
        }
      } else {
        if {$ox1 <= $x0 || $ox0 >= $x1} continue
        if {$side eq "south" && $oy1 <= $y0 && $oy1 > $edge || $side eq "north" && $oy0 >= $y1 && $oy0 < $edge} {
          set edge [expr {$side eq "south" ? $oy1 : $oy0}]
          set span [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
          set facing [$other getName]
        }
      }
    }
    switch $side {
      west  { set rect [list $edge [lindex $span 0] $x0 [lindex $span 1]] }
      east  { set rect [list $x1 [lindex $span 0] $edge [lindex $span 1]] }
      south { set rect [list [lindex $span 0] $edge [lindex $span 1] $y0] }
      north { set rect [list [lindex $span 0] $y1 [lindex $span 1] $edge] }
    }
    set gap [expr {$side in {west east} ? [lindex $rect 2] - [lindex $rect 0] : [lindex $rect 3] - [lindex $rect 1]}]
    if {$gap < $row_height || [ord::dbu_to_microns $gap] >= $narrowest_channel} continue
    if {$rect in $seen_channels} continue
    lappend seen_channels $rect
    if {[llength [uncovered $rect $hard_blockages]]} {
      lappend channel_faults "[um $gap] um channel $side of [$inst getName] to $facing, not covered by a hard blockage"
    }
  }
}
if {[llength $channel_faults]} {
  foreach fault $channel_faults { fail channels $fault }
} else {
  pass channels "no channel under $narrowest_channel um beside a macro without a hard blockage"
}

# A keep-out is a halo, a hard blockage at the macro's edge, or rows cut back from the macro on every side.
set margin [ord::microns_to_dbu $keepout_margin]
set bare {}
foreach inst $macros {
  if {[$inst getHalo] ne "NULL"} continue
  set box [$inst getBBox]
  set touched 0
  foreach blockage $hard_blockages {
    if {[$blockage xMax] >= [$box xMin] && [$blockage xMin] <= [$box xMax] && [$blockage yMax] >= [$box yMin] && [$blockage yMin] <= [$box yMax]} { set touched 1 }
  }
  if {$touched} continue
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
      lappend bare "[$inst getName] (row [$row getName])"
      break
    }
  }
}
if {[llength $bare]} {
  fail keepouts "macros with no halo, no hard blockage and a row within $keepout_margin um: [join $bare {, }]"
} else {
  pass keepouts "every macro has a halo, a hard blockage or rows cut back by $keepout_margin um"
}

set found {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {lane_?(\d+)} $name -> lane] || ![regexp {level_?(\d+)} $name -> level]} {
    fail orientation "$name names no lane and level"
    continue
  }
  if {![dict exists $orientations $lane] || ![dict exists [dict get $orientations $lane] $level]} {
    fail orientation "$name is lane $lane level $level, which the floorplan does not have"
    continue
  }
  dict lappend found "$lane $level" $name
  set wanted [dict get $orientations $lane $level]
  if {[$inst getOrient] ne $wanted} {
    fail orientation "$name is placed [$inst getOrient], lane $lane level $level must be $wanted"
  } else {
    pass orientation "$name $wanted"
  }
}
# The build has lane 0 and, with two lanes, lane 1: every lane that has a macro must have all four
set built_lanes [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
if {[lsearch -exact $built_lanes 0] < 0} {
  lappend built_lanes 0
}
foreach lane $built_lanes {
  foreach {level wanted} [dict get $orientations $lane] {
    if {![dict exists $found "$lane $level"]} {
      fail orientation "no macro of lane $lane level $level"
    } elseif {[llength [dict get $found "$lane $level"]] > 1} {
      fail orientation "lane $lane level $level has several macros: [join [dict get $found "$lane $level"] {, }]"
    }
  }
}

# Macros may sit a track pitch low for pin access, so flush means that no placement row fits above them.
foreach inst $macros {
  set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
  if {$gap >= 0 && $gap < $row_height} {
    pass flush "[$inst getName] is [um $gap] um from the north core edge"
  } else {
    fail flush "[$inst getName] ends [um $gap] um below the north core edge, a row height is [um $row_height] um"
  }
}

# PIN SIDES
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set half_window [expr {[ord::microns_to_dbu $pin_window] / 2.0}]
set pin_faults 0
set pins_seen 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  if {[string match s_axis_* $name]} { set wanted north }
  if {[string match m_axis_* $name]} { set wanted south }
  foreach pattern $west_ports { if {[string match $pattern $name]} { set wanted west } }
  if {$wanted eq ""} continue
  incr pins_seen
  set sides [pin_side $bterm]
  if {$sides ne $wanted} {
    fail pins "$name is on [expr {[llength $sides] ? [join $sides { and }] : {no edge}}], it belongs on the $wanted edge"
    incr pin_faults
    continue
  }
  if {$wanted in {north south}} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {abs($centre - $middle) > $half_window} {
        fail pins "$name is at x = [um [expr {round($centre)}]] um, outside the middle $pin_window um of the $wanted edge"
        incr pin_faults
      }
    }
  }
}
if {!$pin_faults} { pass pins "$pins_seen ports on their edges, stream ports within the middle $pin_window um" }

# SCAN
set flops 0
set plain {}
set scan_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  if {[string match SDF* $master]} { lappend scan_cells $inst } else { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} {
  fail scan_flops "[llength $plain] of $flops flops have no scan input: [join [lrange $plain 0 9] {, }]"
} elseif {!$flops} {
  fail scan_flops "the database holds no flop"
} else {
  pass scan_flops "all $flops flops are scan flops"
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return ""
}

proc is_tied {net} {
  if {$net eq "NULL"} { return 1 }
  if {[dict exists $::tied $net]} { return [dict get $::tied $net] }
  dict set ::tied $net [tied_net $net]
  return [dict get $::tied $net]
}

proc tied_net {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 1 }
  lassign $driver kind object
  if {$kind eq "inst" && [string match TIE* [[$object getMaster] getName]]} { return 1 }
  return 0
}

# Whether a net is the scan_en port's net or is driven from it through buffers alone.
proc driven_by_scan_en {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# The next chain elements behind a net: scan inputs and scan outputs, through buffers, inverters and lock-up latches,
# and through the AND gate in front of a scan_out port when its other input comes from scan_en. Each comes with
# the latches passed on the way.
proc chain_sinks {net} {
  set found {}
  set waiting [list [list $net {}]]
  set visited {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry current latches
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $latches] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list inst $inst $latches]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && $pin in {A D}} {
        set passed [expr {[string match DLL* $master] ? [concat $latches [list $inst]] : $latches}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend waiting [list [$out getNet] $passed] }
        }
      } elseif {[string match AND2x* $master] && $pin in {A B}
                && [driven_by_scan_en [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend waiting [list [$out getNet] $latches] }
      }
    }
  }
  return $found
}

# CLOCK BRANCHES
# A clock pin belongs to the clock gate or port that its net reaches through buffers and inverters.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return "nothing"
}

proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::branches $net]} { dict set ::branches $net [clock_branch $inst] }
  return [dict get $::branches $net]
}

set tied {}
set branches {}
set stitched 0
foreach inst $scan_cells {
  if {![is_tied [[$inst findITerm SI] getNet]]} { incr stitched }
}
if {!$stitched} {
  set text "scan chains are not stitched yet: every scan input of [llength $scan_cells] scan flops is tied"
  if {!$chains_required} { skip chains $text } else { fail chains $text }
} else {
  set on_chain {}
  set chain_faults 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set length 0
    set crossings 0
    set latch_count 0
    set previous ""
    set next [chain_sinks [$bterm getNet]]
    while {1} {
      if {[llength $next] != 1} {
        fail chains "the chain from [$bterm getName] forks or breaks after $length flops ([llength $next] next elements)"
        incr chain_faults
        break
      }
      lassign [lindex $next 0] kind element latches
      incr latch_count [llength $latches]
      if {$kind eq "port"} {
        if {![string match scan_out* [$element getName]]} {
          fail chains "the chain from [$bterm getName] ends at port [$element getName]"
          incr chain_faults
        }
        break
      }
      if {[dict exists $on_chain $element]} {
        fail chains "[$element getName] is reached twice, again from [$bterm getName]"
        incr chain_faults
        break
      }

      # A change of clock gate or port between neighbours needs a lock-up latch on the launching branch.
      if {$previous ne "" && [branch_of $previous] ne [branch_of $element]} {
        incr crossings
        if {![llength $latches]} {
          fail chains "the chain from [$bterm getName] passes from [$previous getName] ([branch_of $previous]) to\
            [$element getName] ([branch_of $element]) with no lock-up latch"
          incr chain_faults
        } elseif {[branch_of [lindex $latches 0]] ne [branch_of $previous]} {
          fail chains "lock-up latch [[lindex $latches 0] getName] is clocked from [branch_of [lindex $latches 0]],\
            the launching flop [$previous getName] from [branch_of $previous]"
          incr chain_faults
        }
      }
      dict set on_chain $element [$bterm getName]
      set previous $element
      incr length
      set next [chain_sinks [[$element findITerm QN] getNet]]
    }
    if {$length} { incr chains }
    puts "chain [$bterm getName]: $length flops, $crossings clock branch crossings, $latch_count lock-up latches"
  }
  set missing [expr {[llength $scan_cells] - [dict size $on_chain]}]
  if {$chains != $chain_count} {
    fail chains "$chains chains, the design needs $chain_count"
  } elseif {$missing} {
    fail chains "$missing scan flops are on no chain"
  } elseif {!$chain_faults} {
    pass chains "$chains chains hold all [llength $scan_cells] scan flops, every clock branch crossing has a lock-up latch"
  }
}

# ROUTING LAYERS
lassign $signal_layers lowest highest
set routing_commands {}
foreach file [glob -nocomplain flow/*.tcl] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {line low high} [regexp -all -inline -line {set_routing_layers\s.*-signal\s+\{?(\w+)-(\w+)} $text] {
    lappend routing_commands [list $file $low $high]
  }
}
if {[llength $routing_commands]} {
  foreach command $routing_commands {
    lassign $command file low high
    if {$low eq $lowest && $high eq $highest} {
      pass routing_settings "set_routing_layers -signal $low-$high in $file"
    } else {
      fail routing_settings "set_routing_layers -signal $low-$high in $file, signals route on $lowest to $highest"
    }
  }
} else {
  flow_setting routing_settings {min_routing_layer MIN_ROUTING_LAYER} $lowest
  flow_setting routing_settings {max_routing_layer MAX_ROUTING_LAYER} $highest
}

# Wire decoder opcodes: 0 to 3 carry a layer, 6 and 7 a via, 12 ends the wire.
set decoder [odb::dbWireDecoder]
set shapes {}
proc note_shape {layer owner} {
  if {$layer in $::forbidden_layers} { dict lappend ::shapes $layer $owner }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { note_shape [$layer getName] "[$net getName] (via)" }
      } else {
        note_shape [[$sbox getTechLayer] getName] [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3}} {
      note_shape [[$decoder getLayer] getName] [$net getName]
    } elseif {$opcode in {6 7}} {
      set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { note_shape [$layer getName] "[$net getName] (via)" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { note_shape [[$box getTechLayer] getName] "pin [$bterm getName]" }
  }
}
foreach obstruction [$block getObstructions] {
  note_shape [[[$obstruction getBBox] getTechLayer] getName] "an obstruction"
}
if {[dict size $shapes]} {
  dict for {layer owners} $shapes {
    fail layers "[llength $owners] shapes on $layer, first of [lindex $owners 0]"
  }
} else {
  pass layers "no shape of the design on [join $forbidden_layers {, }]"
}

# VERDICT
foreach item $listed_misses {
  if {$item ni $missed} {
    fail listed "$item is listed as a miss in tb/pending but passes, so its row must be removed"
  }
}
if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures failures)"
  exit 1
}
if {[llength $missed]} {
  puts "FLOORPLAN CHECK PASSED with [llength $missed] listed misses ([join [lsort -unique $missed] {, }])"
} else {
  puts "FLOORPLAN CHECK PASSED"
}
