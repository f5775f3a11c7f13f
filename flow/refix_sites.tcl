# The timing repair at global routing leaves some scripted registers PLACED, on their sites, so each one is fixed
# again here, and each spare with them. A register or spare that has left its site stops the flow.
set block [ord::get_db_block]
set sites [open $::env(RESULTS_DIR)/scripted_sites.tsv]
gets $sites
set refixed 0
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] name orient x y
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 804 "scripted register $name is missing"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    utl::error FLW 805 "scripted register $name has left its site"
  }
  if {![$inst isFixed]} {
    $inst setPlacementStatus FIRM
    incr refixed
  }
}
close $sites

# the spares likewise, from their own list
set spares [open $::env(RESULTS_DIR)/spare_cells.tsv]
gets $spares
set spares_refixed 0
while {[gets $spares line] >= 0} {
  lassign [split $line "\t"] name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 813 "spare $name is missing"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    utl::error FLW 814 "spare $name has left its site"
  }
  if {![$inst isFixed]} {
    $inst setPlacementStatus FIRM
    incr spares_refixed
  }
}
close $spares
puts "refix_sites: $refixed scripted registers and $spares_refixed spares fixed again"
