proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD_DIR build/jasmine_csid]
set design_db [setting DESIGN_DB $build/4_place.odb]
set floorplan_db [setting FLOORPLAN_DB $build/2_floorplan.odb]
set synth_report [setting SYNTH_REPORT $build/synth_cells.txt]

# limits, which a trial run can lower
set slvt_limit [setting SLVT_LIMIT_PCT 32.0]
set utilization_target [setting UTILIZATION_PCT 46.0]
set utilization_tolerance [setting UTILIZATION_TOLERANCE_PCT 1.0]

# A miss that signoff/pending lists under check_targets_NAME is reported and does not fail the check, and a
# listed item that is met fails it, so that its row is dropped.
set listed {}
set pending [open [file join [file dirname [info script]] .. signoff pending]]
foreach line [split [read $pending] \n] {
  if {[regexp {^check_targets_(\S+)\s} $line -> item]} {
    lappend listed $item
  }
}
close $pending

set passed 0
set failed 0
set missed 0
proc verdict {name ok detail} {
  global passed failed missed listed
  set is_listed [expr {$name in $listed}]
  if {$ok && !$is_listed} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr failed
    puts "FAIL $name: $detail, met, but listed in signoff/pending"
  } elseif {$is_listed} {
    incr missed
    puts "MISS $name: $detail, listed in signoff/pending"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# synthesized netlist
if {[catch {open $synth_report} file]} {
  verdict synth_report 0 "cannot read $synth_report"
} else {
  set text [read $file]
  close $file
  # the size of the synthesized netlist is judged by sign-off against the planned size, so it is only printed here
  foreach {key name limit} [list cells synth_cells "" slvt_pct synth_slvt_pct $slvt_limit] {
    if {![regexp -line "^$key (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
      verdict $name 0 "no '$key' figure in $synth_report"
      continue
    }
    figure $name $value
    if {$limit ne ""} {
      verdict $name [expr {$value <= $limit}] "$value, at most $limit"
    }
  }
}

# starting utilization: standard cells after scan, taps and macros over the core
set floorplan [odb::dbDatabase_create]
if {![file readable $floorplan_db] || [catch {odb::read_db $floorplan $floorplan_db}]} {
  verdict utilization_pct 0 "cannot read $floorplan_db"
} else {
  set block [[$floorplan getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_um2 $master $dbu]}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
    }
  }
  if {$core_area <= 0 || $cell_area <= 0} {
    verdict utilization_pct 0 "no core or no cells in $floorplan_db"
  } else {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    figure utilization_pct [format %.2f $utilization]
    puts [format "  cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
      $cell_area $tap_area $macro_area $core_area]
    verdict utilization_pct [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f%%, %s +- %s expected" $utilization $utilization_target $utilization_tolerance]
  }
}

# standard cells of the layout, tap, fill and decap cells aside
if {![file readable $design_db] || [catch {read_db $design_db}]} {
  verdict cells 0 "cannot read $design_db"
  verdict slvt_pct 0 "cannot read $design_db"
} else {
  set cells 0
  set slvt 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  # the layout count is reported against the planned size of about 109,000, not judged
  figure cells $cells
  verdict cells_placed [expr {$cells > 0 && $unplaced == 0}] "$unplaced of $cells standard cells not placed"

  figure slvt_cells $slvt
  if {$cells == 0} {
    verdict slvt_pct 0 "no standard cells in $design_db"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    figure slvt_pct [format %.2f $share]
    verdict slvt_pct [expr {$share <= $slvt_limit}] [format "%.2f%%, at most %s%%" $share $slvt_limit]
  }
}

puts "check_targets: $passed passed, $missed listed misses, $failed failed"
exit [expr {$failed > 0}]
