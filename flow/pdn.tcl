# supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south as the block's supply pins. The
# metal5 straps run along the middle of a row, between two rails, because a strap lying on a rail blocks the rail's
# stacked vias up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 20.79

# The upright cell RAM's VDD! pins reach 38.83 um in from its pin edge, 1 um more than the strap pitch, so a fixed
# offset can leave them one via each. The TopMetal1 straps are set on that edge instead: a VDD strap 0.6 um west of
# it and the next one 1.63 um short of the pins' ends gives every VDD! pin two vias, and the VDDARRAY! and VSS! pins
# two and three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pin_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [$inst getOrient] eq "R270"} {
    set pin_edge [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
if {$pin_edge eq {}} {
  utl::error FLW 806 "no upright RM_IHPSG13_1P_256x48_c2_bm_bist for the TopMetal1 strap offset"
}
set top_offset [expr {round(fmod($pin_edge + 0.5 - $core_left, 37.8) * 200) / 200.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 16.7 -pitch 37.8 -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# rings and the lying candidate RAM: their Metal4 supply pins run north-south, so Metal5 straps cross them. The
# shortest VDD! pins reach only 38.8 um in from the pin edge, so straps of each net come every 15 um.
define_pdn_grid -name rings -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -orient {R0 R180 MX MY} -voltage_domains CORE
add_pdn_stripe -grid rings -layer Metal5 -width 2.2 -spacing 5.3 -pitch 15.0 -offset 3.0
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}

# the upright cell RAM: its Metal4 pins run east-west, so the core's TopMetal1 straps cross it with stacked vias. No
# metal5 strap may pass over it, since one lying along a pin of the other net would block every via to that pin.
# The core's Metal5 straps stop 5 um short of it, clear of the VDD! vias under the TopMetal1 strap at its pin edge.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -obstructions Metal5 -halo 5.0
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
