source flow/setup.tcl
set ::clock_tree_built 1
load_stage 1_eco_edit

# DETAILED ROUTE
# Only the nets without wiring are routed: the new ones and those whose pins changed.
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $build/5_route.drc -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rules again, so diodes are added and the router runs once
# more until the check is clean, at most three times. Only the new diodes may move in legalization.
set block [ord::get_db_block]
for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
  set placed {}
  foreach inst [$block getInsts] { lappend placed $inst [$inst getPlacementStatus] }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach {inst status} $placed { if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  foreach {inst status} $placed { $inst setPlacementStatus $status }
  detailed_route -output_drc $build/5_route.drc -verbose 1
}
check_antennas -report_file $build/5_route.antenna

save_stage 5_route
