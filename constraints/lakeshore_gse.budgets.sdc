# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# REFERENCES
# Budgets count from the mean clock arrival at the registers. The mode file names
# the clock of the top's core and ring registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_registers]
set ring [at_mean_arrival $ring_registers]

# BANK ARRAY
# The adjacent partition: 330 ps each way.
set bank_inputs [get_ports {bank_adj_req_ready[*] bank_vec_req_ready[*] bank_vec_valid[*] bank_vec_last[*] bank_vec_data[*] bank_adj_valid[*] bank_adj_last[*] bank_adj_mask[*] bank_adj_data[*]}]
set bank_outputs [get_ports {bank_adj_req_valid[*] bank_adj_req_vertex[*] bank_vec_req_valid[*] bank_vec_req_vertex[*] bank_vec_ready[*] bank_adj_ready[*]}]
set_input_delay {*}$core -max 330 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max 330 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# CLUSTER CONTROLLER
# Far from the cluster: 420 ps each way.
set control_inputs [get_ports {ctl_qry_valid ctl_qry_last ctl_qry_data[*] ctl_seed_valid ctl_seed_data[*] ctl_cand_ready}]
set control_outputs [get_ports {ctl_qry_ready ctl_seed_ready ctl_cand_valid ctl_cand_last ctl_cand_empty ctl_cand_data[*] ctl_idle}]
set_input_delay {*}$core -max 420 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 420 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# REGISTER RING
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN AND TEST
# Every scan data port is timed against its own partition's shift phase in every
# mode: the top's chains (bits 7:0) against scan_clk0, tile t's chains (bits
# 8t+15:8t+8) against that tile's phase. The chip launches and samples each on
# that phase.
set phase_ports [dict create \
  scan_clk0 {scan_in[7:0] scan_in[15:8] scan_in[71:64] scan_out[7:0] scan_out[15:8] scan_out[71:64]} \
  scan_clk1 {scan_in[23:16] scan_in[63:56] scan_out[23:16] scan_out[63:56]} \
  scan_clk2 {scan_in[31:24] scan_in[55:48] scan_out[31:24] scan_out[55:48]} \
  scan_clk3 {scan_in[39:32] scan_in[47:40] scan_out[39:32] scan_out[47:40]}]
dict for {phase buses} $phase_ports {
  set scan [at_mean_arrival $phase]
  set inputs {}
  set outputs {}
  foreach bus $buses {
    regexp {^(\w+)\[(\d+):(\d+)\]$} $bus -> name high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {$name eq "scan_in"} {
        lappend inputs "scan_in\[$bit\]"
      } else {
        lappend outputs "scan_out\[$bit\]"
      }
    }
  }
  set_input_delay {*}$scan -max 4000 [get_ports $inputs]
  set_input_delay {*}$scan -min 0 [get_ports $inputs]
  set_output_delay {*}$scan -max 4000 [get_ports $outputs]
  set_output_delay {*}$scan -min 0 [get_ports $outputs]
}
# scan_en and test_mode are held by case analysis in every mode; their budget
# counts from the first phase.
set test [at_mean_arrival scan_clk0]
set_input_delay {*}$test -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$test -min 0 [get_ports {scan_en test_mode}]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and enter two-stage synchronisers,
# which test mode bypasses. One core period keeps each port close to its
# synchroniser and to the bypassed logic.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronisers take an arrival at any time, so there is no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
