# The tree builder moves a buffer that falls on a hard placement blockage to the nearest free spot, which for the
# pin channels was often a gap between rings hundreds of um from its sinks. The hard blockages are lifted for the
# tree and put back in post_cts.tcl, whose legalization then moves the few buffers on them just outside.
set ::lifted_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "cts_prepare: [llength $::lifted_blockages] hard blockages lifted for the tree"

# clock gates beside their registers
source [file join [file dirname [info script]] clock_gates.tcl]
