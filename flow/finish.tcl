source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# FILL
# Plain fill cells only: decap cells break rule M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FINAL VIEWS
# The DEF is written before any extraction, which would drop the router's patches.
save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
