yosys -import
package require json
source [file join [file dirname [info script]] settings.tcl]

set netlist $build/synth.v
set period_ps 888

# kit cells and macros as black boxes
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set design_json [open $::env(DESIGN_JSON)]
set sources [dict get [json::json2dict [read $design_json]] files]
close $design_json
foreach file $sources {
  read_verilog -defer -sv $file
}
hierarchy -check -top $design
yosys proc

# the amplitude partial products keep their names for the rounding change in the lanes
set lane {*csid_mac_lane*}
setattr -set keep 1 $lane/w:*_pp_hi* $lane/w:*_pp_lo*
setattr -set keep 1 $lane/w:*_pp_hi* $lane/w:*_pp_lo* %u %ci1 $lane/t:*dff* %i

# the walker's job take keeps its net, which the parity hold of ECO B gates
setattr -set keep 1 csid_walker/w:take_job

# the lanes are mapped in an abc run of their own; one run over the flat block recovers area on every cone up to the
# delay of its deepest one (1,022 ps in abc's model), which left the lanes' operand and term sums at -54 ps
setattr -mod -set keep_hierarchy 1 csid_mac_lane

# generic synthesis, flat but for the lanes; the state machines keep the RTL's encoding, so that every register
# keeps its name and its meaning
synth -top $design -flatten -nofsm -nordff -noabc -run coarse:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# the gate that drives the walker's job take goes into a module of its own, so that abc cannot copy its function into
# the readers and every reader takes the one net that ECO B gates
select -set take_driver w:u_walker.take_job %ci1 c:* %i
if {[llength [split [string trim [tee -q -s result.string select -list @take_driver]] \n]] != 1} {
  error "synth: the walker's job take has not one driver"
}
submod -name take_job_cut @take_driver
setattr -mod -set keep_hierarchy 1 take_job_cut

# registers named after their outputs
yosys rename -wire -move-to-cell t:\$_*DFF*
techmap -map $platform/yoSys/cells_latch_L.v

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [liberty_files SS L] end] {*}$dont_use_args
opt
setundef -zero

# mapping for delay, lvt first with slvt beside it, with the delay relaxed by up to 20% where that saves area; abc
# neither buffers nor is asked to, since placement buffers every net once it knows its length
set abc_constraints $build/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib [liberty_files SS $mapped_flavours] {
  lappend liberty_args -liberty $lib
}
set speed [open $::env(FLOW_HOME)/scripts/abc_speed.script]
set speed_script [read $speed]
close $speed
if {[regsub -all -line {^&nf$} $speed_script {\&nf -R 20} speed_script] != 6} {
  error "synth: abc_speed.script has not the six mapping steps that the relaxation is for"
}
if {![regsub -line {^buffer -c\n} $speed_script {} speed_script]} {
  error "synth: abc_speed.script has no buffer step"
}
set script_path $build/abc_relaxed.script
set script [open $script_path w]
puts -nonewline $script $speed_script
close $script
abc -script $script_path {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $period_ps csid_mac_lane
abc -script $script_path {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $period_ps $design take_job_cut

setattr -mod -unset keep_hierarchy *
flatten
# the job take's module port inherited the net's keep; without it the port's wire merges into the net, so the gate
# drives the net itself and no buffer joins the two
setattr -unset keep w:take_job_cut.*

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# registers that drive an output port carry the port's name, and in extracted parasitics an inner node of the
# port's net, written PORT[n]:k, then reads as pin k of that register, so the parasitics do not load; such a
# register takes the suffix _reg
set ports {}
foreach line [split [tee -q -s result.string select -list o:* i:*] \n] {
  if {[regexp "^$design/(.+)\$" [string trim $line] -> name]} {
    lappend ports $name
  }
}
set cell_names {}
foreach line [split [tee -q -s result.string select -list c:*] \n] {
  if {[regexp "^$design/(.+)\$" [string trim $line] -> name]} {
    lappend cell_names $name
  }
}
# the gate that drives the walker's job take has a name that the flow holds and ECO B finds
set take_gate [split [string trim [tee -q -s result.string select -list w:u_walker.take_job %ci1 c:* %i]] \n]
if {[llength $take_gate] != 1 || ![regexp "^$design/(.+)\$" [lindex $take_gate 0] -> take_gate]} {
  error "synth: the walker's job take has not one driver after mapping"
}
yosys cd $design
yosys rename $take_gate u_walker.take_job_gate
set renamed 0
foreach cell $cell_names {
  regsub {\[[0-9]+\]$} $cell {} base
  if {$base in $ports} {
    yosys rename $cell [string replace $cell 0 [string length $base]-1 ${base}_reg]
    incr renamed
  }
}
yosys cd ..
puts "synth: $renamed registers named after a port take the suffix _reg"

# reports
tee -o $build/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
  lappend stat_args -liberty $lib
}
set stat_text [tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> area

# cell count as placed standard cells, taps and fill aside
proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}
set macro_count 0
foreach macro $macros {
  incr macro_count [count t:$macro]
}
set cells [expr {[count t:*] - $macro_count}]
set registers [count t:DFF*]
set slvt [count t:*_ASAP7_75t_SL]
set report [open $build/synth_cells.txt w]
puts $report "cells $cells"
puts $report "registers $registers"
puts $report "macros $macro_count"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "area_um2 %.1f" $area]
close $report

write_verilog -noexpr -noattr -nohex -nodec $netlist
