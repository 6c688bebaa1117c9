read_db $::env(NAMES_DB)
set block [ord::get_db_block]

# each taken spare flop takes its RTL register's name, and the net at its output, which carries that name in the
# layout, is renamed so that the two do not clash in the written netlist
set listing [open $::env(NAMES_LISTING)]
set renamed 0
foreach line [split [read $listing] \n] {
  if {[llength $line] != 4 || [lindex $line 0] ne "taken" || [lindex $line 2] ne "flop"} {
    continue
  }
  set spare [lindex $line 1]
  set register [lindex $line 3]
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "rtl_names: no spare flop $spare in $::env(NAMES_DB)"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [string map {\\ ""} [$output getName]] ne $register} {
    error "rtl_names: $spare does not drive a net named $register"
  }
  # the database escapes a name's brackets, and an unescaped one left 33 registers of the check unpaired
  $output rename ${spare}_qn
  $inst rename [string map {[ \\[ ] \\]} $register]
  incr renamed
}
close $listing

if {$renamed == 0} {
  error "rtl_names: no taken spare flop in $::env(NAMES_LISTING)"
}
puts "rtl_names: $renamed spare flops named after their registers"
write_db $::env(NAMES_OUT)
