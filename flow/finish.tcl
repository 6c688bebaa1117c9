source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# the base finishes its port clock stage, an engineering change its own route
set start [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_port"}]
read_db $build/$start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the routed wires;
# each flavour's own, because a gap takes the implant of the cells beside it
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# every site of every row is taken
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "finish: cells cover %.3f um2 of %.3f um2 of rows" \
    [expr {double($cell_area) / $dbu / $dbu}] [expr {double($row_area) / $dbu / $dbu}]]
}

write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# stream
# the .lyt finds its lefs relative to the def's folder; from anywhere else the gds loses its vias with only a warning
set tech_file $build/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $tech_file \
  --lef-files {*}$lefs \
  --reference-dir $build
set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# the fakeram macros have no layout and stay empty cells
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/6_final.def \
  -rd in_files=$cell_gds \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$tech_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# picture
# synthesis flattens the design, so only registers and macros keep their unit in the name. logic left
# unnamed takes the unit of the nearest named cell it drives, failing that of the nearest cell driving it
proc spread_units {owner_name cells backward} {
  upvar $owner_name owner
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] == $backward} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[$other isOutputSignal] == $backward && [$other getSigType] eq "SIGNAL" && ![info exists owner($next)]
            && !($backward && [[$next getMaster] isSequential])} {
          set owner($next) $owner($inst)
          lappend cells $next
        }
      }
    }
  }
  return $cells
}
set named {}
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z0-9_]+(\\\[[0-9]+\\\])?} [$inst getName] unit]} {
    set owner($inst) [string map {\\ {}} $unit]
    lappend named $inst
  }
}
spread_units owner [spread_units owner $named 1] 0

# cell boxes by unit, spare islands apart, backend buffers and clock tree without a unit
set floorplan [open $build/floorplan.txt w]
set die [$block getDieArea]
puts $floorplan [format "die %.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    set kind [$master getName]
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[info exists owner($inst)] && ([$master isSequential] || [regexp {^(u_|_[0-9]+_$)} [$inst getName]])} {
    set kind $owner($inst)
  } else {
    set kind -
  }
  set box [$inst getBBox]
  puts $floorplan [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $floorplan

exec klayout -zz \
  -rd gds=$build/6_final.gds \
  -rd cells=$build/floorplan.txt \
  -rd picture=runs/layout.png \
  -r [file join [file dirname [info script]] picture.py] >@ stdout 2>@ stderr

report_design_area
