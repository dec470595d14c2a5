# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# REFERENCES
# Budgets count from the mean clock arrival at the registers. The mode file names
# the clock of the core and ring registers; scan ports always use the tile's
# own shift phase.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_registers]
set ring [at_mean_arrival $ring_registers]
set scan [at_mean_arrival scan_clk]

# BANK RESPONSES
# From the one-entry slices at the top's south edge, up to 150 um of M7 below an
# upper-row tile. The readies pass one gate and the top's output buffer before
# the bank port's own 330 ps.
set responses [get_ports {vec_valid vec_last vec_query vec_data[*] adj_valid adj_last adj_mask[*] adj_data[*]}]
set_input_delay {*}$core -max 400 $responses
set_input_delay {*}$core -min 0 $responses
set_output_delay {*}$core -max 600 [get_ports {vec_ready adj_ready}]
set_output_delay {*}$core -min 0 [get_ports {vec_ready adj_ready}]

# BANK REQUESTS
# The request ready comes straight from the bank port (330 ps) through one gate
# and up to 150 um of wire, and drives the sending register's enable.
set requests [get_ports {vec_req_valid vec_req_vertex[*] adj_req_valid adj_req_vertex[*]}]
set_output_delay {*}$core -max 300 $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max 500 [get_ports {vec_req_ready adj_req_ready}]
set_input_delay {*}$core -min 0 [get_ports {vec_req_ready adj_req_ready}]

# WALK STEPS IN
# From the crossbar's output register at the spine centre, up to 300 um away. The
# ready feeds the crossbar's same-cycle arbitration.
set_input_delay {*}$core -max 400 [get_ports {msg_in_valid msg_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {msg_in_valid msg_in_data[*]}]
set_output_delay {*}$core -max 600 [get_ports msg_in_ready]
set_output_delay {*}$core -min 0 [get_ports msg_in_ready]

# WALK STEPS AND CANDIDATES OUT
# Into the crossbar's ingress FIFO and the candidate register at the spine
# centre. Their readies come from those registers' state.
set sends [get_ports {msg_out_valid msg_out_data[*] cand_valid cand_data[*] tile_idle}]
set_output_delay {*}$core -max 520 $sends
set_output_delay {*}$core -min 0 $sends
set_input_delay {*}$core -max 350 [get_ports {msg_out_ready cand_ready}]
set_input_delay {*}$core -min 0 [get_ports {msg_out_ready cand_ready}]

# HOME BOUND AND CORE RESET
set_input_delay {*}$core -max 400 [get_ports {home_bound[*] core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {home_bound[*] core_rst_n}]

# REGISTER RING
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN AND TEST
# Every scan data port is timed against the tile's own shift phase, scan_clk, in
# every mode, since the chip launches and samples it on that phase.
set_input_delay {*}$scan -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# RING RESET
# ring_rst_n is asynchronous and enters the tile's own synchroniser (directly to
# the ring registers in test mode). A bound of one core period keeps the port
# close to them.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchroniser takes an arrival at any time, so there is no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
