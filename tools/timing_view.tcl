# Router settings for the block's timing models

# Time the inputs of a gate that one signal reaches one by one, as the
# sign-off timer does. The router's default counts them as switching
# together, which made early arcs at some outputs up to 0.17 ns shorter
# than the flat netlist's timing.
set_joint_inputs 0
