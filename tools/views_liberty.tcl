# JOINT INPUTS
# laypnr times the inputs of one gate that carry one signal as switching
# together, by default, and adds a delay that the cells' tables do not hold.
# Sign-off's timer reads the tables one input at a time, so the model is
# written that way too.
set_joint_inputs 0
