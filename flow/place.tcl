source flow/setup.tcl
load_stage 2_pdn

# GLOBAL PLACEMENT
# Timing-driven at a target density of 60%, the ceiling for the equalizer's region.
global_placement -timing_driven -routability_driven -density 0.60

save_stage 3_global_place
