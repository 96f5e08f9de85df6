# March tile, constraints of the timing views

# Clock, loads, derates and port budgets
source flow/rpc_tile/timing.sdc

# Lane register
# The views leave out the paths from the lane register, as sign-off's functional mode does.
source constraints/rpc_tile.lane.sdc
