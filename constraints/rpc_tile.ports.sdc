# March tile, functional port budgets

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Setup chain
set_input_delay {*}$outside -max 465 [get_ports setup_in_*]
set_input_delay {*}$outside -min 0 [get_ports setup_in_*]
set_output_delay {*}$outside -max 255 [get_ports setup_out_*]
set_output_delay {*}$outside -min 0 [get_ports setup_out_*]

# Result chain
set_input_delay {*}$outside -max 465 [get_ports result_in_*]
set_input_delay {*}$outside -min 0 [get_ports result_in_*]
set_output_delay {*}$outside -max 255 [get_ports result_out_*]
set_output_delay {*}$outside -min 0 [get_ports result_out_*]

# Depth port
set_output_delay {*}$outside -max 350 [get_ports {depth_rd depth_addr*}]
set_output_delay {*}$outside -min 0 [get_ports {depth_rd depth_addr*}]
set_input_delay {*}$outside -max 380 [get_ports {depth_rvalid depth_rdata*}]
set_input_delay {*}$outside -min 0 [get_ports {depth_rvalid depth_rdata*}]

# Color port
set_output_delay {*}$outside -max 345 [get_ports {color_req_valid color_req_addr*}]
set_output_delay {*}$outside -min 0 [get_ports {color_req_valid color_req_addr*}]
set_input_delay {*}$outside -max 280 [get_ports color_req_ready]
set_input_delay {*}$outside -min 0 [get_ports color_req_ready]
set_input_delay {*}$outside -max 395 [get_ports {color_rsp_valid color_rsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {color_rsp_valid color_rsp_data*}]

# Reset
set_input_delay {*}$outside -max 395 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Lane number
# lane_id is tied in the top and never switches, and the lane register takes it on every clock.
set_input_delay {*}$outside -max 65 [get_ports lane_id*]
set_input_delay {*}$outside -min 0 [get_ports lane_id*]
