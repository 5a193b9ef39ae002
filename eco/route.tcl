source flow/setup.tcl
set ::clock_tree_built 1
load_stage 1_eco_edit

# DETAILED ROUTE
# Only the nets without wiring are routed: the new ones and those whose pins changed.
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $build/5_route.drc -verbose 1
check_antennas -report_file $build/5_route.antenna

save_stage 5_route
