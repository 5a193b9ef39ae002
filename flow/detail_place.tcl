source flow/setup.tcl
load_stage 3_scan_stitch

estimate_parasitics -placement

# PORTS
# Every port that switches gets a buffer of its own; clock inputs are left to the tree.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Slew, load and the library's fanout limit of 8, which also gives scan_en and the reset nets their
# buffer trees.
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement

save_stage 3_detail_place
write_verilog $build/3_detail_place.v
