# the router's timer as sign-off's
# The timer takes inputs of a gate that are launched together as switching at once, which sign-off's timer does not.
# Left on when the tile's views were written, it put the tile's minimum period 19 ps over its own timing.
set_joint_inputs 0
