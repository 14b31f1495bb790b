# steps on the built tree ahead of repair: the grade's useful skew, then a buffer behind every clock gate that
# reaches registers straight from its output
source [file join [file dirname [info script]] .. grade useful_skew.tcl]

# the tree builder leaves a gate of a few registers without a buffer, and the clock report counts such registers as
# off the tree; u_update.u_flag_gate drives two
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} { lappend registers [$iterm getName] }
  }
  if {[llength $registers] == 0} continue
  insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins $registers] -buffer_name clkbuf_gate -net_name clknet_gate
  incr gates
}
puts "clock gates given a tree buffer: $gates"
