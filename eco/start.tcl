source flow/setup.tcl
set ::clock_tree_built 1

# START
# The routed database of release 1.1, without its fill, so that new cells find room beside their logic.
read_db $::env(ECO_START)
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
remove_fillers

save_stage 0_eco_start
write_verilog $build/0_eco_start.v
