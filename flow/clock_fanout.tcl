# Liberty's fanout limit of 8 binds the clock tree too. The tree builder spaces its H-tree buffers 300 um apart
# (flow/cts.mk), so on a tree whose registers lie within a smaller region it puts no buffer at the branch points
# and hangs every cluster buffer on the root: in run 22 the fabric_clk register tree (136 registers within 175 by
# 231 um, once the request-word gate had taken the other 256) got a root buffer with 32 leaf buffers. Here every
# clock net whose driver has more than CLOCK_FANOUT_LIMIT loads (antenna diodes aside, which sign-off does not count
# as fanout) gets one level of buffers more: its loads are split by location into groups of at most that many, each
# group behind a new buffer at its centre, which detailed placement then legalizes. Sourced by eco.tcl inside
# global_route -start_incremental, so the changed nets are rerouted with the others.
source [file join [file dirname [info script]] split_sinks.tcl]

proc split_clock_fanout {limit master_name span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_fanout: no master $master_name"
  }
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [split_sinks $loads $limit [expr {$span_um * $dbu}]]
    if {[llength $groups] > $limit} {
      error "clock_fanout: [$net getName] has [llength $loads] loads, more than one level of $limit can take"
    }
    set index 0
    foreach group $groups {
      set name "clkfanout_${index}_[$net getName]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      $new_net setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      incr index
      incr added
    }
    puts "clock_fanout: [$net getName] drove [llength $loads] loads, now $index buffers of $master_name"
    incr split
  }
  puts "clock_fanout: $split clock nets over a fanout of $limit split, $added buffers added"
}
