# Inputs timed one by one

# Turn off the router's joint switching of inputs that carry one signal, which
# sta lacks, so that only the libraries set the two readings apart.
set_joint_inputs 0
