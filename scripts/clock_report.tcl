set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/ace/7_cts.odb"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

source flow/libraries.tcl

# TYPICAL CORNER
# The specification's clock slew limit is set at the typical corner, which the flow itself never loads.
define_scene typical -mode default -liberty {}
set nldm $platform/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner typical $nldm/asap7sc7p5t_${group}_${flavor}_TT_nldm_${stamp}.lib.gz
  }
  read_liberty -corner typical $nldm/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
read_liberty -corner typical $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach macro $register_files {
  read_liberty -corner typical $nldm/$macro.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ARRIVALS AT THE SINKS
# Late arrivals are taken at the slow corner and early ones at the fast corner, each with its derate.
set failed 0
foreach clock {clk cfg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "CLOCK $clock has no sinks"
    incr failed
    continue
  }
  foreach {label property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    set macro_arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      lappend arrivals $arrival
      if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_arrivals [format "%s %.1f" [get_full_name $pin] $arrival]
      }
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "CLOCK %s %s sinks %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $clock $label \
      [llength $arrivals] $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
    foreach line $macro_arrivals {
      puts "CLOCK $clock $label macro $line"
    }
  }
}

# SLEW AT THE SINKS
# A pin's slew property is the worst over all corners, so each corner is read from the timing vertex.
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

foreach clock {clk cfg_clk} {
  foreach scene {slow typical fast} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [pin_slew $pin $scene]
      if {$slew > 60.0} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "CLOCK %s %s slew_ps max %.1f at %s, %d pins over 60" $clock $scene $worst $worst_pin $over]
  }
}

# TOOL SKEW
# report_clock_skew pairs launch and capture registers on timed paths, so it reads lower than the spread above.
foreach scene {slow fast} {
  report_clock_skew -setup -scene $scene -digits 1
  report_clock_skew -hold -scene $scene -digits 1
}

# BUFFERS
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match cfg_clk_delay* [$inst getName]]} {
    incr buffers
  }
}
puts "CLOCK tree cells $buffers"
if {$failed > 0} {
  exit 1
}
