source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(DESIGN_DB)] || ![file readable $::env(DESIGN_DB)]} {
  error "supplies: DESIGN_DB names no readable database"
}
set supply_db [odb::dbDatabase_create]
odb::read_db $supply_db $::env(DESIGN_DB)
set supply_block [[$supply_db getChip] getBlock]

# the grid's nets
set supply_nets {}
foreach type {POWER GROUND} name [list $power_net $ground_net] {
  set net [$supply_block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "supplies: no special net $name in $::env(DESIGN_DB)"
  }
  dict set supply_nets $type $name
}

# every supply pin of every instance
set checked {POWER 0 GROUND 0}
set unconnected {}
set misconnected {}
foreach inst [$supply_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    dict incr checked $type
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "$pin on no net"
    } elseif {[$net getName] ne [dict get $supply_nets $type]} {
      lappend misconnected "$pin on [$net getName]"
    }
  }
}

set total [expr {[dict get $checked POWER] + [dict get $checked GROUND]}]
puts [format "supplies: %d supply pins checked (%d %s, %d %s) in %s, %d on no net, %d on a wrong net" \
  $total [dict get $checked POWER] $power_net [dict get $checked GROUND] $ground_net \
  [file tail $::env(DESIGN_DB)] [llength $unconnected] [llength $misconnected]]
foreach offender [lrange [concat $unconnected $misconnected] 0 9] {
  puts "supplies: $offender"
}
if {$total == 0} {
  error "supplies: no supply pin in $::env(DESIGN_DB)"
}
if {[llength $unconnected] || [llength $misconnected]} {
  error "supplies: [expr {[llength $unconnected] + [llength $misconnected]}] of $total supply pins not on their nets"
}
odb::dbDatabase_destroy $supply_db
