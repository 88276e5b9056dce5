# Inputs timed one by one

# Turn off the router's joint switching of inputs that carry one signal, which
# sign-off's timer lacks, so that the two read the same paths alike.
set_joint_inputs 0
