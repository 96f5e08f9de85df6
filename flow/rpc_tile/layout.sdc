# March tile, layout constraints

# Port drivers
# The timing views are written without them, because once the clock tree is built a driver on clk is counted
# into every arc of a view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# Clock, loads, derates and port budgets
source flow/rpc_tile/timing.sdc
