# spare cell types and the masters that serve them
set spare_masters {
  inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1
  xor2 XOR2x1 xnor2 XNOR2x1 maj MAJx2 delay HB4xp67 tielo TIELOx1 tiehi TIEHIx1 flop SDFHx1
}

proc spare_master {type} {
  global spare_masters
  return "[dict get $spare_masters $type]_ASAP7_75t_L"
}

# the type of a spare instance, from its name
proc spare_type {name} {
  if {[regexp {^spare_i\d+_(\w+?)_\d+$} $name -> type]} {
    if {[regexp {^(clk|hclk)_flop$} $type -> domain]} {
      return flop
    }
    return $type
  }
  return ""
}

# each island's tie cell holds at most this many inputs low
set tie_fanout 16

# island kinds: logic on the lattice, arith beside the lanes' p stages, control at the register file and the walker
set island_kinds {
  logic {inv1 2 inv2 1 buf2 1 buf4 1 nand2 2 nor2 2 aoi21 1 oai21 1 aoi22 1 xor2 1 xnor2 1 maj 1 delay 2 tielo 1 tiehi 1}
  arith {inv1 2 nand2 3 nor2 4 aoi21 1 oai21 1 xor2 2 xnor2 3 delay 1 tielo 1 tiehi 1}
  control {inv1 9 inv2 1 buf2 1 nand2 7 nor2 4 aoi21 2 oai21 2 aoi22 2 xor2 1 xnor2 1 delay 2 tielo 1 tiehi 1}
}

# kind, region, flop domains and the island's point (um); a point on a macro moves to the nearest free rows
set islands {}
foreach y {14 40 66 92 118} {
  foreach x {14 44 74 104 134 164 194 224 254} {
    lappend islands [list logic core clk $x $y]
  }
}
foreach y {12 22 32 42 52 62 72 82 92} {
  foreach x {124 136 148 160 172 184} {
    lappend islands [list arith p_stage "" $x $y]
  }
}
foreach y {106 118} {
  foreach x {88 100 112 124 136} {
    lappend islands [list control register_file {hclk clk} $x $y]
  }
}
lappend islands [list control register_file {hclk clk} 144 126]
lappend islands [list control register_file {hclk clk} 72 114]
foreach y {70 86 102} {
  foreach x {20 40 60 80} {
    lappend islands [list control walker clk $x $y]
  }
}
# the channel between the north-west payload srams is too narrow for a control island
lappend islands [list logic walker clk 20 110]

# regions whose reach to each spare type the floorplan check holds, by instance name, and the largest distance (um)
set spare_regions {
  p_stage {{u_lane\[*\].u_mac_lane.amp_pp_*} 12.0 {xor2 xnor2 nand2 nor2 inv1}}
  register_file {{u_ahb_regs.* u_cfg_cdc.* u_status_cdc.*} 15.0 {nand2 nor2 inv1 aoi21 oai21 aoi22 flop_hclk flop_clk}}
  walker {{u_walker.*} 20.0 {nand2 nor2 inv1 aoi21 oai21 flop_clk}}
  core {{*} 45.0 {inv1 inv2 buf2 buf4 nand2 nor2 aoi21 oai21 aoi22 xor2 xnor2 maj delay tielo tiehi flop_clk}}
}

# a free m2 access point over an unconnected output: the track nearest the middle of the pin's tallest bar
proc spare_access_box {inst iterm} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set height [$master getHeight]
  set location [$inst getLocation]
  set origin_x [lindex $location 0]
  set origin_y [lindex $location 1]
  set orient [$inst getOrient]
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      if {$best eq "" || [$box getDY] > [lindex $best 0]} {
        set best [list [$box getDY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best -> x0 y0 x1 y1
  switch $orient {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    default {error "spares: [$inst getName] in orientation $orient"}
  }
  set x_middle [expr {$origin_x + ($x0 + $x1) / 2}]
  set y_middle [expr {$origin_y + ($y0 + $y1) / 2}]
  set row_y [expr {$origin_y / round(0.27 * $dbu) * round(0.27 * $dbu)}]
  set track ""
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225} {
    set y [expr {$row_y + round($offset * $dbu)}]
    if {$y - round(0.009 * $dbu) < $origin_y + $y0 || $y + round(0.009 * $dbu) > $origin_y + $y1} {
      continue
    }
    if {$track eq "" || abs($y - $y_middle) < abs($track - $y_middle)} {
      set track $y
    }
  }
  if {$track eq ""} {
    return ""
  }
  set half_x [expr {round(0.027 * $dbu)}]
  set half_y [expr {round(0.009 * $dbu)}]
  return [list [expr {$x_middle - $half_x}] [expr {$track - $half_y}] [expr {$x_middle + $half_x}] \
    [expr {$track + $half_y}]]
}
