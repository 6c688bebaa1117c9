source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] islands.tcl]
set_thread_count $threads

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu [expr {round(0.27 * $dbu)}]

# free sites, row by row, with taps and macros taken out; rows that macros split have several segments at one y
set rows {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] / $row_dbu * $row_dbu}]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc span_free {y x0 x1} {
  global rows taken
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach used [dict get $taken $y] {
      lassign $used used_x0 used_x1
      if {$x0 < $used_x1 && $x1 > $used_x0} {
        return 0
      }
    }
  }
  return 1
}

# two abutted rows of an island's cells, the flops in the lower one
proc island_rows {cells} {
  global db
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set lower {}
  set upper {}
  set lower_width 0
  foreach cell $cells {
    set cell_width [[$db findMaster [lindex $cell 1]] getWidth]
    if {[string match SDF* [lindex $cell 1]] || $lower_width + $cell_width <= ($width + 1) / 2} {
      lappend lower $cell
      incr lower_width $cell_width
    } else {
      lappend upper $cell
    }
  }
  return [list $lower $upper]
}

proc row_width {cells} {
  global db
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# the free pair of rows nearest the island's point, one site clear at each end
proc find_site {cx cy lower_width upper_width} {
  global rows site_dbu row_dbu
  set width [expr {max($lower_width, $upper_width) + 2 * $site_dbu}]
  set best ""
  foreach y [lsort -integer [dict keys $rows]] {
    set dy [expr {abs($y + $row_dbu - $cy)}]
    if {$best ne "" && $dy > [lindex $best 0]} {
      continue
    }
    set x_start [expr {($cx - $width / 2) / $site_dbu * $site_dbu}]
    for {set step 0} {$step < 4000} {incr step} {
      set dx [expr {(($step + 1) / 2) * $site_dbu * ($step % 2 ? 1 : -1)}]
      set x [expr {$x_start + $dx}]
      set cost [expr {$dy + abs($dx)}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        break
      }
      if {[span_free $y $x [expr {$x + $width}]] && [span_free [expr {$y + $row_dbu}] $x [expr {$x + $width}]]} {
        set best [list $cost [expr {$x + $site_dbu}] $y]
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for an island near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}])"
  }
  return [lrange $best 1 2]
}

proc clock_root {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "spares: clock port $port has no net"
  }
  return $net
}

set roots [dict create clk [clock_root clk] hclk [clock_root hclk]]
set supplies {}
foreach use {POWER GROUND} name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spares: no supply net $name"
  }
  dict set supplies $use $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
set obstruction_layer [[$db getTech] findLayer M2]
set area 0.0
set counts {}
file mkdir $build/reports
set report [open $build/reports/spares.txt w]

set index 0
foreach island $islands {
  lassign $island kind region domain x y
  set name [format "spare_i%03d" $index]
  incr index

  # the cells: the kind's mix, a flop pair of each domain, then the ties
  set cells {}
  foreach {type count} [dict get $island_kinds $kind] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${name}_${type}_$k [spare_master $type] $type ""]
    }
  }
  foreach flop_domain $domain {
    foreach k {0 1} {
      lappend cells [list ${name}_${flop_domain}_flop_$k [spare_master flop] flop $flop_domain]
    }
  }
  set inputs 0
  foreach cell $cells {
    foreach mterm [[$db findMaster [lindex $cell 1]] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  for {set k 0} {$k < $ties} {incr k} {
    lappend cells [list ${name}_tie_$k [spare_master tielo] tie ""]
  }

  # placement in two abutted rows
  lassign [island_rows $cells] lower upper
  lassign [find_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [row_width $lower] [row_width $upper]] \
    x0 y0
  set placed {}
  foreach row_cells [list $lower $upper] row_y [list $y0 [expr {$y0 + $row_dbu}]] {
    set orient [dict get $row_orients $row_y]
    set cell_x $x0
    foreach cell $row_cells {
      lassign $cell cell_name master_name type flop_domain
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $cell_name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      # supplies are joined here because global_connect passes over the dont_touch instances that the spares become
      foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $use]} {
          $iterm connect [dict get $supplies $use]
          $iterm setSpecial
        }
      }
      lappend placed [list $inst $type $flop_domain]
      dict lappend taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr cell_x [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # ties, clocks and the scan enable; the chains are stitched after global placement
  set tie_nets {}
  foreach entry $placed {
    lassign $entry inst type
    if {$type eq "tie"} {
      set net [odb::dbNet_create $block "[$inst getName]_low"]
      [$inst findITerm L] connect $net
      lappend tie_nets $net 0
    }
  }
  set tie_index 0
  foreach entry $placed {
    lassign $entry inst type flop_domain
    if {$type eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getName] {
        CLK {$iterm connect [dict get $roots $flop_domain]}
        SE {$iterm connect $scan_enable}
        SI {}
        default {
          set slot [expr {2 * ($tie_index / $tie_fanout)}]
          $iterm connect [lindex $tie_nets $slot]
          incr tie_index
        }
      }
    }
    if {$type ne "flop"} {
      $inst setDoNotTouch 1
    }
    dict incr counts [expr {$type eq "flop" ? "flop_$flop_domain" : $type}]

    # an m2 access point kept free on each unconnected output; a flop's output joins its chain
    foreach iterm [expr {$type eq "flop" ? {} : [$inst getITerms]}] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      set access [spare_access_box $inst $iterm]
      if {$access ne ""} {
        odb::dbObstruction_create $block $obstruction_layer {*}$access
      }
    }
  }
  foreach {net count} $tie_nets {
    $net setDoNotTouch 1
  }
  puts $report [format "island %s %s %s %s %.3f %.3f" $name $kind $region [expr {$domain eq "" ? "-" : [join $domain ,]}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# utilization with and without the spares
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {type count} $counts {
  puts $report "type $type $count"
}
puts $report [format "islands %d" $index]
puts $report [format "spare_area_um2 %.1f" $area]
puts $report [format "spare_area_pct %.2f" [expr {100 * $area / $core_area}]]
puts $report [format "utilization_pct %.2f" [expr {100 * $used / $core_area}]]
puts $report [format "utilization_without_spares_pct %.2f" [expr {100 * ($used - $area) / $core_area}]]
close $report
puts [format "spares: %d islands, %.1f um2 (%.2f%% of the core), utilization %.2f%% with them and %.2f%% without" \
  $index $area [expr {100 * $area / $core_area}] [expr {100 * $used / $core_area}] \
  [expr {100 * ($used - $area) / $core_area}]]

write_db $build/3_spares.odb
