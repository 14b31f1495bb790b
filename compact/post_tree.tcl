# the re-spin's steps on the built tree: slow register clock edges sized up, and a buffer next to each clock pin
source [file join [file dirname [info script]] .. lp post_tree.tcl]

# the nets from the pin buffers to the tree's first buffers still run 1,000 to 1,300 um, from the pins at the edges to
# the middle of their registers, so they take double width and spacing on the layers that carry them, which lowers
# their resistance and their coupling to the signals beside them
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
assign_ndr -ndr clock_trunk -net clk_root
assign_ndr -ndr clock_trunk -net ring_clk_root

# then earlier clocks at the macros
source [file join [file dirname [info script]] early_clocks.tcl]

# the buffers that timing-driven placement put in on placement estimates come out, and the repairs that follow on the
# built tree put back those that its timing needs: in the first layouts this took 0.003 mm2 of repair buffers
set block [ord::get_db_block]
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend placement_buffers [$inst getName]
  }
}
puts "placement buffers taken out: [llength $placement_buffers]"
if {[llength $placement_buffers] > 0} {
  remove_buffers [get_cells $placement_buffers]
}
estimate_parasitics -placement
