# Timer settings of the planted fault of the timer comparison
# Times inputs of a gate that the timer finds carrying one signal as switching together, which sign-off's timer
# never does, so the flat session no longer agrees with OpenROAD's timer on the pins behind such gates.
set_joint_inputs 1
