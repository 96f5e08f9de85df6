# Timer settings of the tile's views and of every session that times the top with its tiles
# Sign-off times both levels with a timer that takes each input of a gate on its own, so the views are written
# and the top is timed here in the same way. The router's timer would otherwise take two inputs that it finds
# carrying one signal, such as one net or registers loaded from one tied net, as switching together.
set_joint_inputs 0
