source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts

# GLOBAL ROUTE
# Metal2 carries most pin access, so it gives up the most capacity. TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build/5_global_route.congestion
estimate_parasitics -global_routing
puts [format "route: on global routes, setup worst slack (slow) %.3f ns, hold worst slack (fast) %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
puts [format "route: after repair, setup worst slack (slow) %.3f ns, total %.3f ns, hold worst slack %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
save_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $build/5_route.drc -verbose 1
check_antennas -report_file $build/5_route.antenna

save_stage 5_route
