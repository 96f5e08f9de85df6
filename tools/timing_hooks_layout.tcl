# Timer settings of the tile views that the top's layout reads
# The top is placed, repaired and routed by the router, whose timer takes two inputs that it finds carrying one
# signal as switching together, so the views that it reads are written with that model, its default.
set_joint_inputs 1
