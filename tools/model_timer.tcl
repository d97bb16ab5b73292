# Timer settings of the model sessions

# Time the inputs of a gate that carry one signal one by one
# laypnr times such inputs as switching together by default, which takes
# about 5 ps off an early AO32x1 arc, and the models would then read hold
# worse than sign-off's timer, which times every input alone.
set_joint_inputs 0
