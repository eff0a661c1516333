# The layout tool times the inputs of a gate that one net drives as switching
# together, and the sign-off timer takes them one by one. The views take them
# one by one, since together they made an AO332x1 of the APB port path 14.6 ps
# faster at SS.
set_joint_inputs 0
