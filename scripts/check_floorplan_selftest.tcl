# The floorplan check must pass on the placed and the stitched database and fail on three damaged copies.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set placed_db [setting PLACED_DB build/ace/5_1_global_place.odb]
set scan_db [setting SCAN_DB ""]
set work [setting SELFTEST_DIR build/ace/selftest]
file mkdir $work

proc run_check {database {stitched 0}} {
  set ::env(PLACED_DB) $database
  set ::env(SCAN_STITCHED) $stitched
  set failed [catch { exec openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl 2>@1 } output]
  return [list $failed $output]
}

proc expect {label result pattern} {
  lassign $result failed output
  if {$failed && [regexp -line -- $pattern $output]} {
    puts "SELFTEST PASS $label: the check fails with '[lindex [regexp -line -inline -- $pattern $output] 0]'"
    return 1
  }
  puts "SELFTEST FAIL $label: the check did not fail as expected"
  puts $output
  return 0
}

# CLEAN DATABASE
lassign [run_check $placed_db] failed clean
if {$failed} {
  puts $clean
  puts "SELFTEST FAIL clean: the check fails on the unchanged database, so it proves nothing on the damaged copies"
  exit 1
}
puts "SELFTEST PASS clean: the unchanged database passes"

# DAMAGED COPIES
read_db $placed_db
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
set turned [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
set location [$macro getLocation]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation {*}$location
$macro setPlacementStatus $status
write_db $work/rotated.odb
$macro setPlacementStatus PLACED
$macro setOrient [expr {$turned eq "R0" ? "MY" : "R0"}]
$macro setLocation {*}$location
$macro setPlacementStatus $status

set port [lindex [lmap bterm [$block getBTerms] { if {![string match s_axis_tvalid* [$bterm getName]]} continue; set bterm }] 0]
set die [$block getDieArea]
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
  }
  foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
  set size [expr {max($width, $height)}]
  set low [expr {([$die yMin] + [$die yMax]) / 2}]
  odb::dbBox_create $bpin $layer [$die xMin] $low [expr {[$die xMin] + $size}] [expr {$low + min($width, $height)}]
}
write_db $work/pin_moved.odb

regsub -all {[][\\.*+?(){}^$|]} [$macro getName] {\\&} quoted
set passed 1
set passed [expr {[expect rotated_macro [run_check $work/rotated.odb] "^FAIL orientation: $quoted is placed $turned"] && $passed}]
set passed [expr {[expect moved_pin [run_check $work/pin_moved.odb] {^FAIL pins: s_axis_tvalid is on west}] && $passed}]

# LOCK-UP LATCHES
# On two copies of the stitched database one latch between clock gate branches is bypassed, or moved to clk.
proc gated_latch {block} {
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} { return $inst }
        if {[$driver findITerm A] ne "NULL"} { set next [[$driver findITerm A] getNet] }
      }
      set net $next
    }
  }
  return ""
}

proc damaged_scan_copy {scan_db output edit} {
  set scan [odb::dbDatabase_create]
  odb::read_db $scan $scan_db
  set block [[$scan getChip] getBlock]
  set latch [gated_latch $block]
  if {$latch eq ""} {
    odb::dbDatabase_destroy $scan
    return ""
  }
  if {$edit eq "bypass"} {
    set data [[$latch findITerm D] getNet]
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $data
      }
    }
  } else {
    set clock [$latch findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet clk]
  }
  set name [$latch getName]
  odb::write_db $scan $output
  odb::dbDatabase_destroy $scan
  return $name
}

# The latch cases need a stitched database, which a build through global placement does not have.
if {$scan_db eq ""} {
  puts "SELFTEST NOT RUN lock-up latches: no stitched database was given (SCAN_DB)"
} elseif {![file exists $scan_db]} {
  puts "SELFTEST FAIL lock-up latches: the stitched database $scan_db does not exist"
  set passed 0
} else {
  lassign [run_check $scan_db 1] failed stitched
  if {$failed} {
    puts $stitched
    puts "SELFTEST FAIL stitched: the check fails on the unchanged stitched database $scan_db"
    set passed 0
  } else {
    puts "SELFTEST PASS stitched: the unchanged stitched database passes"
    foreach {label edit pattern} {
      bypassed_latch bypass {^FAIL chains: .* with no lock-up latch}
      latch_on_clk clock {^FAIL chains: lock-up latch .* is clocked from clk,}
    } {
      set latch [damaged_scan_copy $scan_db $work/$label.odb $edit]
      if {$latch eq ""} {
        puts "SELFTEST FAIL $label: $scan_db holds no lock-up latch on a gated clock"
        set passed 0
        continue
      }
      puts "SELFTEST $label: $latch changed ($edit)"
      set passed [expr {[expect $label [run_check $work/$label.odb 1] $pattern] && $passed}]
    }
  }
}

if {!$passed} {
  puts "FLOORPLAN SELFTEST FAILED"
  exit 1
}
puts "FLOORPLAN SELFTEST PASSED"
