# The inputs of one gate that carry the same signal are timed one at a time, as sign-off and the flat
# check time them, before the view stage of flow/ writes the model.
set_joint_inputs 0
source flow/timing_model.tcl
