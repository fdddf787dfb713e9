# ------------------------------------------------------------------
# signoff_timer.tcl
# laypnr timer set to sign-off's delay model
# ------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which adds about 5 ps to such a gate and which sign-off does
# not do. The views and the reports that are held to sign-off time each
# input alone.
set_joint_inputs 0
