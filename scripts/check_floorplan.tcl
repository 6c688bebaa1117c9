source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set passed 0
set failed 0
proc verdict {name problems {detail ""}} {
  global passed failed
  if {![llength $problems]} {
    incr passed
    puts "PASS $name $detail"
    return
  }
  incr failed
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# starting utilization, from the floorplan before placement added cells
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set start [[$floorplan getChip] getBlock]
set dbu [$start getDbUnitsPerMicron]
lassign [box_um [$start getCoreArea]] x0 y0 x1 y1
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]
set problems {}
if {abs($utilization - 46.0) > 0.5} {
  lappend problems [format "%.2f%% at the floorplan, 46 +- 0.5 expected" $utilization]
}
verdict utilization $problems [format "%.2f%%" $utilization]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] x0 y0 x1 y1

# outline
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set problems {}
if {abs($ratio - 2.0) > 0.02} {
  lappend problems [format "width over height %.3f, 2 expected" $ratio]
}
# the outline of the specification, fixed at rtl freeze
foreach {name box expected} [list die [list $die_x0 $die_y0 $die_x1 $die_y1] {0 0 262.44 131.22} \
    core [list $x0 $y0 $x1 $y1] {1.08 1.08 261.36 130.14}] {
  foreach value $box want $expected {
    if {abs($value - $want) > 0.0005} {
      lappend problems [format "%s %s, %s expected" $name [lmap v $box {format %.3f $v}] $expected]
      break
    }
  }
}
verdict outline $problems [format "%.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set payload [macros_of $block fakeram7_256x34]
set beam [macros_of $block fakeram7_64x28]
set macros [concat $payload $beam]
set near 0.05

# payload banks: srams 0 and 1 south-west, 2 and 3 north-west, outer mirrored against the west edge
set problems {}
if {[llength $payload] != 4} {
  lappend problems "[llength $payload] payload srams"
} else {
  foreach {outer inner} $payload corner {south north} {
    lassign [box_um [$outer getBBox]] ox0 oy0 ox1 oy1
    lassign [box_um [$inner getBBox]] ix0 iy0 ix1 iy1
    if {abs($ox0 - $x0) > $near} {
      lappend problems "[$outer getName] not flush with the west edge"
    }
    set edge [expr {$corner eq "south" ? abs($oy0 - $y0) : abs($oy1 - $y1)}]
    if {$edge > $near || abs($iy0 - $oy0) > $near} {
      lappend problems "[$outer getName] and [$inner getName] not in the $corner-west corner"
    }
    if {[$outer getOrient] ne "MY" || [$inner getOrient] ne "R0"} {
      lappend problems "[$outer getName] [$outer getOrient] and [$inner getName] [$inner getOrient], MY and R0 expected"
    }
    if {$ix0 - $ox1 < 14.0} {
      lappend problems [format "%.2f um between the pin edges of [$outer getName] and [$inner getName]" [expr {$ix0 - $ox1}]]
    }
  }
}
verdict payload_banks $problems

# beam banks: two columns of six, pins facing away from each other
set problems {}
if {[llength $beam] != 12} {
  lappend problems "[llength $beam] beam srams"
} else {
  set west_x [lindex [box_um [[lindex $beam 0] getBBox]] 0]
  set east_x [lindex [box_um [[lindex $beam 6] getBBox]] 0]
  foreach inst $beam index [lsearch -all $beam *] {
    set column_x [expr {$index < 6 ? $west_x : $east_x}]
    set orient [expr {$index < 6 ? "R0" : "MY"}]
    if {abs([lindex [box_um [$inst getBBox]] 0] - $column_x) > $near} {
      lappend problems "[$inst getName] out of its column"
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] [$inst getOrient], $orient expected"
    }
  }
  if {$east_x <= $west_x} {
    lappend problems "the mirrored column lies west of the other"
  }
}
verdict beam_banks $problems

# whether another macro lies between this one and a core edge
proc shielded {macro edge macros} {
  lassign [box_um [$macro getBBox]] ax0 ay0 ax1 ay1
  foreach other $macros {
    lassign [box_um [$other getBBox]] bx0 by0 bx1 by1
    set across_x [expr {$bx0 < $ax1 && $bx1 > $ax0}]
    set across_y [expr {$by0 < $ay1 && $by1 > $ay0}]
    if {($edge eq "west" && $across_y && $bx1 <= $ax0) || ($edge eq "east" && $across_y && $bx0 >= $ax1)
        || ($edge eq "south" && $across_x && $by1 <= $ay0) || ($edge eq "north" && $across_x && $by0 >= $ay1)} {
      return 1
    }
  }
  return 0
}

# channels: macros abut or stand at least 14 um apart, from each other and from the core edge
set problems {}
foreach a $macros {
  lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
  foreach {edge gap} [list west [expr {$ax0 - $x0}] east [expr {$x1 - $ax1}] south [expr {$ay0 - $y0}] north [expr {$y1 - $ay1}]] {
    if {$gap < -$near} {
      lappend problems [format "[$a getName] %.2f um beyond the $edge edge of the core" [expr {-$gap}]]
    } elseif {$gap > $near && $gap < 14.0 && ![shielded $a $edge $macros]} {
      lappend problems [format "[$a getName] %.2f um from the $edge edge" $gap]
    }
  }
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < -$near && $gap_y < -$near} {
      lappend problems "[$a getName] overlaps [$b getName]"
    } elseif {$gap_y < 0 && $gap_x > $near && $gap_x < 14.0} {
      lappend problems [format "%.2f um between [$a getName] and [$b getName]" $gap_x]
    } elseif {$gap_x < 0 && $gap_y > $near && $gap_y < 14.0} {
      lappend problems [format "%.2f um between [$a getName] and [$b getName]" $gap_y]
    }
  }
}
verdict channels $problems

# keep-outs: no row and no cell within the halo of a macro
set halo 2.0
set problems {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  set kx0 [expr {$mx0 - $halo + $near}]
  set ky0 [expr {$my0 - $halo + $near}]
  set kx1 [expr {$mx1 + $halo - $near}]
  set ky1 [expr {$my1 + $halo - $near}]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $kx1 && $rx1 > $kx0 && $ry0 < $ky1 && $ry1 > $ky0} {
      lappend problems "row [$row getName] inside the halo of [$macro getName]"
    }
  }
}
# cells are judged only once legalized: at global placement they still overlap the halos, which the legalizer clears
set legalized [expr {![info exists ::env(GLOBAL_PLACEMENT)] || $::env(GLOBAL_PLACEMENT) eq ""}]
if {!$legalized} {
  puts "note: halos holds rows only; cells of a global placement are not judged"
}
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$cx0 < $mx1 + $halo - $near && $cx1 > $mx0 - $halo + $near && $cy0 < $my1 + $halo - $near && $cy1 > $my0 - $halo + $near} {
      lappend problems "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}
verdict halos $problems

# pin sides
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1 near
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] px0 py0 px1 py1
      if {abs($px0 - $die_x0) < $near} { return [list west [expr {($py0 + $py1) / 2}]] }
      if {abs($px1 - $die_x1) < $near} { return [list east [expr {($py0 + $py1) / 2}]] }
      if {abs($py0 - $die_y0) < $near} { return [list south [expr {($px0 + $px1) / 2}]] }
      if {abs($py1 - $die_y1) < $near} { return [list north [expr {($px0 + $px1) / 2}]] }
    }
  }
  return {none 0}
}
set middle [expr {($die_x0 + $die_x1) / 2}]
set bank_a_top [lindex [box_um [[lindex $payload 0] getBBox]] 3]
set bank_b_bottom [lindex [box_um [[lindex $payload 2] getBBox]] 1]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side_of $bterm] side place
  switch -glob -- $name {
    pl_* {
      set wanted west
      set window [list $bank_a_top $bank_b_bottom]
    }
    vec_* - dsc_* {
      set wanted east
      set window [list $die_y0 $die_y1]
    }
    ahb_* - clk - hclk - rst_n - hresetn {
      set wanted north
      set window [list [expr {$middle - 0.25 * ($die_x1 - $die_x0)}] [expr {$middle + 0.25 * ($die_x1 - $die_x0)}]]
    }
    test_mode - scan_* {
      set wanted south
      set window [list $die_x0 $die_x1]
    }
    default {
      set wanted unknown
      set window {0 0}
    }
  }
  if {$side ne $wanted || $place < [lindex $window 0] || $place > [lindex $window 1]} {
    lappend problems [format "$name on the $side edge at %.2f um, $wanted expected" $place]
  }
}
lassign [side_of [$block findBTerm clk]] side place
if {abs($place - $middle) > 1.0} {
  lappend problems [format "clk %.2f um from the middle of the north edge" [expr {$place - $middle}]]
}
verdict pins $problems

# routing layers: signals up to M7, supply straps above
set problems {}
if {$max_routing_layer ne "M7"} {
  lappend problems "the flow routes signals up to $max_routing_layer"
}
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "signal net [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers $problems "signals M1 to $max_routing_layer"

# scan chains: traced from each scan input through SI and QN to its scan output, across port buffers
proc through_buffers {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[through_buffers $out]
      }
    }
  }
  return $found
}

set first_stages [synchronizer_inputs $block {rst_n}]
set flop_count [llength [scan_flops $block]]
set problems {}
set chained {}
set summary {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $flop_count} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      foreach bterm [$reached getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set end [$bterm getName]
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      break
    }
    dict set clocks [clock_port [$next findITerm CLK]] 1
    dict set chained [$next getName] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set wanted_clock [expr {$index < 15 ? "clk" : "hclk"}]
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at '$end' after $length registers"
  }
  if {[dict keys $clocks] ne [list $wanted_clock]} {
    lappend problems "chain $index on '[join [dict keys $clocks] {, }]', $wanted_clock expected"
  }
  if {$last ne "" && $last in $first_stages} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend summary $length
}
foreach flop [scan_flops $block] {
  if {![dict exists $chained [$flop getName]]} {
    lappend problems "[$flop getName] in no chain"
  }
}
verdict scan_chains $problems "16 chains of [join $summary {, }] registers"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
