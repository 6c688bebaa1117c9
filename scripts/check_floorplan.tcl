source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

# A miss that signoff/pending lists under check_floorplan_NAME is reported and does not fail the check, and a
# listed item that is met fails it, so that its row is dropped.
set listed {}
set pending [open [file join [file dirname [info script]] .. signoff pending]]
foreach line [split [read $pending] \n] {
  if {[regexp {^check_floorplan_(\S+)\s} $line -> item]} {
    lappend listed $item
  }
}
close $pending

set passed 0
set failed 0
set missed 0
proc verdict {name problems {detail ""}} {
  global passed failed missed listed
  set is_listed [expr {$name in $listed}]
  if {![llength $problems] && !$is_listed} {
    incr passed
    puts "PASS $name $detail"
    return
  }
  if {![llength $problems]} {
    incr failed
    puts "FAIL $name $detail: met, but listed in signoff/pending"
    return
  }
  if {$is_listed} {
    incr missed
    puts "MISS $name: [llength $problems] problems, listed in signoff/pending"
  } else {
    incr failed
    puts "FAIL $name: [llength $problems] problems"
  }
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

# inputs
foreach variable {FLOORPLAN_DB PLACED_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL inputs: $variable names no readable database"
    exit 1
  }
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
set chain_ends {}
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
    dict set chained [$next getName] $index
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
  lappend chain_ends $last
}
foreach flop [scan_flops $block] {
  if {![dict exists $chained [$flop getName]]} {
    lappend problems "[$flop getName] in no chain"
  }
}
verdict scan_chains $problems "16 chains of [join $summary {, }] registers"

# spare islands, from the island table
set island_table [file join [file dirname [info script]] .. flow islands.tcl]
if {[catch {source $island_table} message]} {
  verdict spare_counts [list "cannot read the island table: $message"]
  puts "check_floorplan: $passed passed, $missed listed misses, $failed failed"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the tie cell that holds a net low, if any
proc tie_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# spare cells by group: a logic type, or flop_clk and flop_hclk
set expected {}
set island_count [llength $islands]
for {set index 0} {$index < $island_count} {incr index} {
  lassign [lindex $islands $index] kind region domains
  set prefix [format spare_i%03d $index]
  foreach {type count} [dict get $island_kinds $kind] {
    for {set k 0} {$k < $count} {incr k} {
      dict set expected ${prefix}_${type}_$k [list $type [spare_master $type]]
    }
  }
  foreach domain $domains {
    foreach k {0 1} {
      dict set expected ${prefix}_${domain}_flop_$k [list flop_$domain [spare_master flop]]
    }
  }
}
set spares {}
set ties {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $expected $name]} {
    lassign [dict get $expected $name] group wanted
    if {$master ne $wanted} {
      lappend problems "$name is $master, $wanted expected"
    }
    dict lappend spares $group $inst
  } elseif {[regexp {^spare_i(\d+)_tie_\d+$} $name -> number] && [scan $number %d] < $island_count} {
    if {$master ne [spare_master tielo]} {
      lappend problems "$name is $master, [spare_master tielo] expected"
    }
    lappend ties $inst
  } else {
    lappend problems "$name ($master) is not in the island table"
  }
}
set wanted_counts {}
dict for {name entry} $expected {
  dict incr wanted_counts [lindex $entry 0]
}
set counts {}
dict for {group wanted} $wanted_counts {
  set found [expr {[dict exists $spares $group] ? [llength [dict get $spares $group]] : 0}]
  lappend counts "$group $found"
  if {$found != $wanted} {
    set problems [linsert $problems 0 "$found $group spares, $wanted expected"]
  }
}
dict for {name entry} $expected {
  if {[$block findInst $name] eq "NULL"} {
    lappend problems "$name missing"
  }
}
set spare_count 0
dict for {group members} $spares {
  incr spare_count [llength $members]
}
puts "spares: [join $counts {, }]"
verdict spare_counts $problems "$island_count islands, $spare_count spares and [llength $ties] ties"

# reach: straight-line distance between cell centres
# region patterns are written with escaped brackets, and the database escapes them in names as well, so both are
# compared in plain form
proc farthest {points targets} {
  set worst -1
  set worst_point {"" 0 0}
  set hint [lindex $targets 0]
  foreach point $points {
    lassign $point name x y
    lassign $hint hint_x hint_y
    if {hypot($x - $hint_x, $y - $hint_y) <= $worst} {
      continue
    }
    set nearest ""
    foreach target $targets {
      lassign $target target_x target_y
      set distance [expr {hypot($x - $target_x, $y - $target_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set hint $target
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  return [list $worst {*}$worst_point]
}

set targets {}
dict for {group members} $spares {
  dict set targets $group [lmap inst $members {list [center_x $inst] [center_y $inst]}]
}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  lappend cells [list $name [center_x $inst] [center_y $inst]]
}
set cells [lsort -integer -index 1 [lsort -integer -index 2 $cells]]
set problems [lmap name [lrange $unplaced 0 9] {string cat "$name not placed"}]
dict for {region rule} $spare_regions {
  lassign $rule patterns limit groups
  set patterns [lmap pattern $patterns {string map {\\ {} [ \\[ ] \\]} $pattern}]
  set members {}
  foreach cell $cells {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $cell 0]]} {
        lappend members $cell
        break
      }
    }
  }
  if {![llength $members]} {
    lappend problems "region $region matches no cell"
    continue
  }
  set worst_list {}
  foreach group $groups {
    if {![dict exists $targets $group]} {
      lappend problems "region $region: no $group spare"
      continue
    }
    lassign [farthest $members [dict get $targets $group]] worst name x y
    lappend worst_list [format "%s %.1f" $group [um $worst]]
    if {[um $worst] > $limit} {
      lappend problems [format "%s: %s at (%.1f, %.1f) is %.1f um from the nearest %s spare, %.1f allowed" $region \
        $name [um $x] [um $y] [um $worst] $group $limit]
    }
  }
  puts [format "reach %s (%d cells, %.1f um allowed): %s" $region [llength $members] $limit [join $worst_list {, }]]
}
verdict spare_reach $problems "[dict size $spare_regions] regions"

# spare clocks: back from CLK through buffers and inverters to the domain's port, with no clock gate on the way
proc clock_trace {iterm} {
  set net [$iterm getNet]
  set gates {}
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ($master)" $gates]
    }
  }
  return [list "" $gates]
}

set spare_flops {}
foreach domain {clk hclk} {
  if {[dict exists $spares flop_$domain]} {
    foreach inst [dict get $spares flop_$domain] {
      lappend spare_flops [list $inst $domain]
    }
  }
}
set problems {}
foreach entry $spare_flops {
  lassign $entry inst domain
  lassign [clock_trace [$inst findITerm CLK]] source gates
  if {[llength $gates]} {
    lappend problems "[$inst getName] clocked through [join $gates {, }]"
  }
  if {$source ne $domain} {
    lappend problems "[$inst getName] clocked from '$source', $domain expected"
  }
}
verdict spare_clocks $problems "[llength $spare_flops] flops on ungated leaves of their own clocks"

# spare flops in scan: in a chain of their own clock, never its last register, D held low unless a change took
# the flop; a flop counts as taken once its QN drives more than the scan path
set flops_taken {}
set problems {}
foreach entry $spare_flops {
  lassign $entry inst domain
  set name [$inst getName]
  if {![dict exists $chained $name]} {
    lappend problems "$name in no chain"
  } else {
    set index [dict get $chained $name]
    set chain_clock [expr {$index < 15 ? "clk" : "hclk"}]
    if {$chain_clock ne $domain} {
      lappend problems "$name in chain $index on $chain_clock, $domain expected"
    }
  }
  if {$inst in $chain_ends} {
    lappend problems "$name is the last register of chain [dict get $chained $name]"
  }
  set taken 0
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach net [through_buffers $output] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend problems "$name reaches [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
            && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set taken 1
        }
      }
    }
  }
  if {$taken} {
    dict incr flops_taken flop_$domain
  } elseif {[tie_of [[$inst findITerm D] getNet]] eq ""} {
    lappend problems "$name has D not held low by a tie cell"
  }
}
verdict spare_scan $problems "[llength $spare_flops] flops chained by clock, none last, D tied"

# spare logic: open outputs with every input tied low, or taken by a change; ties within their fanout
set logic_taken {}
set open_spares {}
set problems {}
dict for {group count} $wanted_counts {
  if {[string match flop_* $group] || ![dict exists $spares $group]} {
    continue
  }
  dict set logic_taken $group 0
  foreach inst [dict get $spares $group] {
    set outputs [signal_pins $inst OUTPUT]
    set taken 0
    foreach iterm $outputs {
      if {[$iterm getNet] ne "NULL"} {
        set taken 1
      }
    }
    if {$taken} {
      dict incr logic_taken $group
      continue
    }
    lappend open_spares $inst
    foreach iterm [signal_pins $inst INPUT] {
      if {[tie_of [$iterm getNet]] eq ""} {
        lappend problems "[$inst getName] [[$iterm getMTerm] getName] not on a tie net"
      }
    }
  }
}
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} {
    lappend problems "[$tie getName] drives nothing"
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $tie_fanout} {
    lappend problems "[$tie getName] holds $loads inputs, $tie_fanout allowed"
  }
}
set taken [dict merge $logic_taken $flops_taken]
set taken_list {}
foreach group [dict keys $wanted_counts] {
  lappend taken_list "$group [expr {[dict exists $taken $group] ? [dict get $taken $group] : 0}]"
}
puts "spares taken: [join $taken_list {, }]"
verdict spare_ties $problems "[llength $open_spares] open spares tied low by [llength $ties] ties"

# access points: an m2 keep-out over every open spare output
set obstruction_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2"} {
    dict set obstruction_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}
proc covered {access} {
  global obstruction_boxes
  if {[dict exists $obstruction_boxes $access]} {
    return 1
  }
  lassign $access ax0 ay0 ax1 ay1
  foreach box [dict keys $obstruction_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $ax0 && $by0 <= $ay0 && $bx1 >= $ax1 && $by1 >= $ay1} {
      return 1
    }
  }
  return 0
}

set problems {}
set open_outputs 0
set stale 0
set all_spares {}
dict for {group members} $spares {
  lappend all_spares {*}$members
}
foreach inst $all_spares {
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      if {![catch {spare_access_box $inst $iterm} access] && $access ne "" && [covered $access]} {
        incr stale
      }
      continue
    }
    incr open_outputs
    if {[catch {spare_access_box $inst $iterm} access]} {
      lappend problems "[$inst getName] [[$iterm getMTerm] getName]: $access"
    } elseif {$access eq ""} {
      lappend problems "[$inst getName] [[$iterm getMTerm] getName] has no m2 access point"
    } elseif {![covered $access]} {
      lappend problems [format "%s %s: no m2 keep-out at (%.3f, %.3f)" [$inst getName] [[$iterm getMTerm] getName] \
        [um [lindex $access 0]] [um [lindex $access 1]]]
    }
  }
}
if {$stale} {
  puts "note: $stale m2 keep-outs lie over connected spare outputs"
}
verdict spare_access $problems "$open_outputs open outputs under their m2 keep-outs"

puts "check_floorplan: $passed passed, $missed listed misses, $failed failed"
exit [expr {$failed > 0}]
