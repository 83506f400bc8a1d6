proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# INPUTS
set placed_db [setting PLACED_DB build/ace/5_1_global_place.odb]
set floorplan_db [setting FLOORPLAN_DB build/ace/2_floorplan.odb]
set work [setting OUTLINE_DIR build/checks]
set narrowing 0.9
file mkdir $work

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file does not exist"
    puts "OUTLINE SELFTEST FAILED"
    exit 1
  }
}

proc run_check {placed floorplan {misses ""}} {
  set ::env(PLACED_DB) $placed
  set ::env(FLOORPLAN_DB) $floorplan
  set ::env(FLOORPLAN_MISSES) $misses
  catch { exec openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl 2>@1 } output
  return $output
}

proc report_items {label output wanted} {
  set ok 1
  if {![regexp -line -- {^FIGURE utilization: .*} $output line]} {
    puts "FAIL $label utilization: check_floorplan.tcl printed no utilization figure"
    set ok 0
  } else {
    puts "PASS $label utilization: '$line'"
  }
  foreach item {outline} {
    set line [lindex [regexp -line -inline -- "^(PASS|FAIL|MISS) $item: .*" $output] 0]
    set accepted [list $wanted]
    if {$wanted eq "PASS" && $item in $::listed_misses} {
      set accepted MISS
    }
    if {$line eq ""} {
      puts "FAIL $label $item: check_floorplan.tcl printed no verdict for $item"
      set ok 0
    } elseif {[lindex $line 0] ni $accepted} {
      puts "FAIL $label $item: expected $wanted, got '$line'"
      set ok 0
    } else {
      puts "PASS $label $item: '$line'"
    }
  }
  return $ok
}

# UNCHANGED DATABASES
# An item that tb/pending lists as a miss must print MISS here. The reshaped copies are checked with no listed
# misses, so that they still fail outright.
set listed_misses [setting FLOORPLAN_MISSES ""]
set passed [report_items clean [run_check $placed_db $floorplan_db $listed_misses] PASS]

# RESHAPED CORE
# The floorplan check reads its databases from files, so the reshaped copies are
# written to the scratch folder. The core keeps its height and loses a tenth of
# its width, which leaves the frozen outline and moves the aspect past its tolerance.
proc reshape {source target} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $source
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set width [expr {round([$core dx] * $::narrowing)}]
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {$width - $width % $pitch}]
  $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
  odb::write_db $db $target
  odb::dbDatabase_destroy $db
}

reshape $placed_db $work/reshaped_placed.odb
reshape $floorplan_db $work/reshaped_floorplan.odb
set passed [expr {[report_items reshaped [run_check $work/reshaped_placed.odb $work/reshaped_floorplan.odb] FAIL] && $passed}]

# VERDICT
if {!$passed} {
  puts "OUTLINE SELFTEST FAILED"
  exit 1
}
puts "OUTLINE SELFTEST PASSED"
