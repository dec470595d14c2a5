###############################################################################
# Created by write_sdc
###############################################################################
current_design gse_tile
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 833.3000 [get_ports {core_clk}]
set_clock_uncertainty -setup 25.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 25.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 25.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[0]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[10]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[11]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[12]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[13]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[14]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[15]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[16]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[17]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[18]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[19]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[1]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[20]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[21]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[22]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[23]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[24]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[25]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[26]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[27]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[28]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[29]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[2]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[30]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[31]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[32]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[33]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[34]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[35]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[36]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[37]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[38]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[39]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[3]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[40]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[41]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[42]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[43]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[44]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[45]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[46]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[47]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[48]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[49]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[4]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[50]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[51]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[52]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[53]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[54]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[55]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[56]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[57]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[58]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[59]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[5]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[60]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[61]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[62]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[63]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[6]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[7]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[8]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[9]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_last}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_last}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_mask[0]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_mask[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_mask[1]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_mask[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_ready}]
set_input_delay 500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_valid}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_valid}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_ready}]
set_input_delay 350.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {core_rst_n}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[0]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[10]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[11]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[12]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[13]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[14]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[15]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[16]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[17]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[18]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[19]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[1]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[20]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[21]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[22]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[23]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[2]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[3]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[4]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[5]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[6]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[7]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[8]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[9]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {home_bound[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[0]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[10]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[11]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[12]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[13]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[14]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[15]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[16]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[17]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[18]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[19]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[1]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[20]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[21]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[22]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[23]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[24]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[25]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[26]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[27]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[28]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[29]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[2]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[30]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[31]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[32]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[33]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[34]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[35]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[36]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[37]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[38]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[39]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[3]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[40]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[41]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[42]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[43]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[44]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[45]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[46]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[47]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[48]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[49]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[4]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[50]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[51]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[52]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[53]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[54]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[55]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[56]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[57]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[58]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[59]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[5]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[60]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[61]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[62]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[63]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[64]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[65]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[66]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[67]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[68]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[69]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[6]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[70]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[71]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[72]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[73]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[74]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[75]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[76]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[77]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[78]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[79]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[7]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[8]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[9]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_valid}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_ready}]
set_input_delay 350.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[0]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[100]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[101]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[102]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[103]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[104]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[105]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[106]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[107]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[108]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[109]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[10]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[110]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[111]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[112]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[113]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[114]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[115]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[116]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[117]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[118]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[119]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[11]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[120]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[121]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[122]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[123]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[124]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[125]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[126]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[127]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[128]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[129]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[12]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[130]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[131]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[132]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[133]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[134]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[135]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[136]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[137]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[138]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[139]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[13]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[140]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[141]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[142]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[143]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[144]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[145]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[146]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[147]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[148]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[149]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[14]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[150]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[151]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[152]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[153]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[154]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[155]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[156]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[157]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[158]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[159]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[15]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[160]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[161]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[162]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[163]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[164]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[165]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[166]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[167]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[168]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[169]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[16]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[170]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[171]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[172]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[173]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[174]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[175]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[176]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[177]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[178]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[179]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[17]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[180]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[181]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[182]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[183]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[184]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[185]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[186]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[187]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[188]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[189]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[18]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[190]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[191]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[192]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[192]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[193]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[193]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[194]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[194]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[195]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[195]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[196]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[196]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[197]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[197]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[198]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[198]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[199]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[199]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[19]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[1]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[200]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[200]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[201]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[201]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[202]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[202]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[203]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[203]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[204]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[204]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[205]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[205]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[206]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[206]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[207]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[207]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[208]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[208]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[209]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[209]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[20]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[210]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[210]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[211]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[211]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[212]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[212]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[213]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[213]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[214]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[214]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[215]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[215]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[216]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[216]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[217]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[217]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[218]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[218]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[219]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[219]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[21]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[220]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[220]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[221]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[221]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[222]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[222]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[223]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[223]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[224]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[224]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[225]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[225]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[226]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[226]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[227]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[227]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[228]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[228]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[229]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[229]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[22]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[230]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[230]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[231]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[231]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[232]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[232]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[233]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[233]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[234]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[234]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[235]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[235]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[236]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[236]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[237]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[237]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[238]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[238]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[239]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[239]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[23]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[240]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[240]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[241]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[241]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[242]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[242]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[243]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[243]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[244]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[244]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[245]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[245]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[246]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[246]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[247]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[247]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[248]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[248]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[249]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[249]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[24]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[250]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[250]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[251]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[251]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[252]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[252]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[253]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[253]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[254]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[254]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[255]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[255]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[25]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[26]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[27]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[28]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[29]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[2]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[30]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[31]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[32]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[33]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[34]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[35]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[36]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[37]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[38]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[39]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[3]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[40]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[41]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[42]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[43]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[44]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[45]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[46]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[47]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[48]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[49]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[4]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[50]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[51]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[52]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[53]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[54]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[55]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[56]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[57]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[58]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[59]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[5]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[60]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[61]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[62]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[63]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[64]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[65]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[66]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[67]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[68]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[69]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[6]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[70]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[71]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[72]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[73]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[74]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[75]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[76]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[77]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[78]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[79]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[7]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[80]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[81]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[82]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[83]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[84]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[85]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[86]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[87]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[88]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[89]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[8]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[90]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[91]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[92]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[93]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[94]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[95]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[96]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[97]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[98]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[99]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[9]}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_last}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_last}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_query}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_query}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_ready}]
set_input_delay 500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_ready}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_valid}]
set_input_delay 400.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_ready}]
set_output_delay 600.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_ready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_valid}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[0]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[10]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[11]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[12]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[13]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[14]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[15]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[16]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[17]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[18]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[19]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[1]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[20]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[21]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[22]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[23]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[24]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[25]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[26]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[27]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[28]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[29]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[2]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[30]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[31]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[3]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[4]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[5]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[6]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[7]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[8]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[9]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {adj_req_vertex[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[0]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[10]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[11]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[12]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[13]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[14]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[15]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[16]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[17]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[18]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[19]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[1]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[20]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[21]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[22]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[23]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[24]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[25]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[26]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[27]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[28]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[29]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[2]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[30]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[31]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[32]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[33]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[34]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[35]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[36]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[37]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[38]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[39]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[3]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[40]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[41]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[42]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[43]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[44]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[45]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[46]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[47]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[48]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[49]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[4]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[50]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[51]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[52]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[53]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[54]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[55]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[5]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[6]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[7]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[8]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[9]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_valid}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {cand_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_ready}]
set_output_delay 600.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_in_ready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[0]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[10]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[11]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[12]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[13]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[14]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[15]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[16]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[17]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[18]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[19]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[1]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[20]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[21]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[22]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[23]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[24]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[25]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[26]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[27]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[28]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[29]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[2]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[30]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[31]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[32]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[33]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[34]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[35]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[36]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[37]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[38]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[39]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[3]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[40]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[41]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[42]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[43]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[44]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[45]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[46]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[47]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[48]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[49]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[4]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[50]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[51]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[52]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[53]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[54]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[55]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[56]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[57]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[58]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[59]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[5]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[60]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[61]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[62]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[63]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[64]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[65]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[66]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[67]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[68]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[69]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[6]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[70]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[71]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[72]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[73]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[74]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[75]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[76]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[77]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[78]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[79]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[7]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[8]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[9]}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_valid}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {msg_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 4500.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {tile_idle}]
set_output_delay 520.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {tile_idle}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_ready}]
set_output_delay 600.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_ready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_valid}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[0]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[10]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[11]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[12]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[13]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[14]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[15]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[16]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[17]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[18]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[19]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[1]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[20]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[21]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[22]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[23]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[24]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[25]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[26]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[27]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[28]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[29]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[2]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[30]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[31]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[3]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[4]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[5]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[6]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[7]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[8]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[9]}]
set_output_delay 300.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {msg_in_data_q[59]$_DFFE_PP_/CLK}] [get_ports {vec_req_vertex[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {ring_rst_n}] 833.3000
set_false_path -hold\
    -from [get_ports {ring_rst_n}]
set_false_path\
    -to [list [get_pins {core_reset_n$_DFF_P_/D}]\
           [get_pins {distances[0]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[10]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[11]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[12]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[13]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[14]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[15]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[1]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[2]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[3]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[4]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[5]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[6]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[7]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[8]$_SDFFE_PN0P_/D}]\
           [get_pins {distances[9]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[0]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[10]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[11]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[12]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[13]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[14]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[15]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[1]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[2]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[3]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[4]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[5]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[6]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[7]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[8]$_SDFFE_PN0P_/D}]\
           [get_pins {dropped_steps[9]$_SDFFE_PN0P_/D}]\
           [get_pins {home_bound_q[0]$_DFF_P_/D}]\
           [get_pins {home_bound_q[10]$_DFF_P_/D}]\
           [get_pins {home_bound_q[11]$_DFF_P_/D}]\
           [get_pins {home_bound_q[12]$_DFF_P_/D}]\
           [get_pins {home_bound_q[13]$_DFF_P_/D}]\
           [get_pins {home_bound_q[14]$_DFF_P_/D}]\
           [get_pins {home_bound_q[15]$_DFF_P_/D}]\
           [get_pins {home_bound_q[16]$_DFF_P_/D}]\
           [get_pins {home_bound_q[17]$_DFF_P_/D}]\
           [get_pins {home_bound_q[18]$_DFF_P_/D}]\
           [get_pins {home_bound_q[19]$_DFF_P_/D}]\
           [get_pins {home_bound_q[1]$_DFF_P_/D}]\
           [get_pins {home_bound_q[20]$_DFF_P_/D}]\
           [get_pins {home_bound_q[21]$_DFF_P_/D}]\
           [get_pins {home_bound_q[22]$_DFF_P_/D}]\
           [get_pins {home_bound_q[23]$_DFF_P_/D}]\
           [get_pins {home_bound_q[2]$_DFF_P_/D}]\
           [get_pins {home_bound_q[3]$_DFF_P_/D}]\
           [get_pins {home_bound_q[4]$_DFF_P_/D}]\
           [get_pins {home_bound_q[5]$_DFF_P_/D}]\
           [get_pins {home_bound_q[6]$_DFF_P_/D}]\
           [get_pins {home_bound_q[7]$_DFF_P_/D}]\
           [get_pins {home_bound_q[8]$_DFF_P_/D}]\
           [get_pins {home_bound_q[9]$_DFF_P_/D}]\
           [get_pins {msg_in_data_q[0]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[10]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[11]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[12]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[13]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[14]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[15]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[16]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[17]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[18]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[19]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[1]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[20]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[21]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[22]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[23]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[24]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[25]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[26]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[27]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[28]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[29]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[2]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[30]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[31]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[32]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[33]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[34]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[35]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[36]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[37]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[38]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[39]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[3]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[40]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[41]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[42]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[43]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[44]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[45]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[46]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[47]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[48]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[49]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[4]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[50]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[51]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[52]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[53]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[54]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[55]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[56]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[57]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[58]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[59]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[5]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[60]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[61]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[62]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[63]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[64]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[65]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[66]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[67]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[68]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[69]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[6]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[70]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[71]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[72]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[73]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[74]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[75]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[76]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[77]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[78]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[79]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[7]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[8]$_DFFE_PP_/D}]\
           [get_pins {msg_in_data_q[9]$_DFFE_PP_/D}]\
           [get_pins {msg_in_ready_q$_SDFF_PN0_/D}]\
           [get_pins {msg_in_valid_q$_SDFF_PN0_/D}]\
           [get_pins {msg_out_data_q[0]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[10]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[11]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[12]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[13]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[14]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[15]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[16]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[17]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[18]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[19]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[1]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[20]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[21]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[22]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[23]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[24]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[25]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[26]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[27]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[28]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[29]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[2]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[30]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[31]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[32]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[33]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[34]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[35]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[36]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[37]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[38]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[39]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[3]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[40]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[41]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[42]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[43]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[44]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[45]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[46]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[47]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[48]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[49]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[4]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[50]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[51]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[52]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[53]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[54]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[55]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[56]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[57]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[58]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[59]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[5]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[60]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[61]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[62]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[63]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[64]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[65]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[66]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[67]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[68]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[69]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[6]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[70]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[71]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[72]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[73]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[74]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[75]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[76]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[77]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[78]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[79]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[7]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[8]$_DFFE_PP_/D}]\
           [get_pins {msg_out_data_q[9]$_DFFE_PP_/D}]\
           [get_pins {msg_out_valid_q$_SDFFE_PN0P_/D}]\
           [get_pins {spare_0_sdfh0/D}]\
           [get_pins {spare_0_sdfh1/D}]\
           [get_pins {spare_10_sdfh0/D}]\
           [get_pins {spare_10_sdfh1/D}]\
           [get_pins {spare_11_sdfh0/D}]\
           [get_pins {spare_11_sdfh1/D}]\
           [get_pins {spare_12_sdfh0/D}]\
           [get_pins {spare_12_sdfh1/D}]\
           [get_pins {spare_13_sdfh0/D}]\
           [get_pins {spare_13_sdfh1/D}]\
           [get_pins {spare_14_sdfh0/D}]\
           [get_pins {spare_14_sdfh1/D}]\
           [get_pins {spare_15_sdfh0/D}]\
           [get_pins {spare_15_sdfh1/D}]\
           [get_pins {spare_16_sdfh0/D}]\
           [get_pins {spare_16_sdfh1/D}]\
           [get_pins {spare_17_sdfh0/D}]\
           [get_pins {spare_17_sdfh1/D}]\
           [get_pins {spare_18_sdfh0/D}]\
           [get_pins {spare_18_sdfh1/D}]\
           [get_pins {spare_19_sdfh0/D}]\
           [get_pins {spare_19_sdfh1/D}]\
           [get_pins {spare_1_sdfh0/D}]\
           [get_pins {spare_1_sdfh1/D}]\
           [get_pins {spare_20_sdfh0/D}]\
           [get_pins {spare_20_sdfh1/D}]\
           [get_pins {spare_21_sdfh0/D}]\
           [get_pins {spare_21_sdfh1/D}]\
           [get_pins {spare_22_sdfh0/D}]\
           [get_pins {spare_22_sdfh1/D}]\
           [get_pins {spare_23_sdfh0/D}]\
           [get_pins {spare_23_sdfh1/D}]\
           [get_pins {spare_24_sdfh0/D}]\
           [get_pins {spare_24_sdfh1/D}]\
           [get_pins {spare_2_sdfh0/D}]\
           [get_pins {spare_2_sdfh1/D}]\
           [get_pins {spare_3_sdfh0/D}]\
           [get_pins {spare_3_sdfh1/D}]\
           [get_pins {spare_4_sdfh0/D}]\
           [get_pins {spare_4_sdfh1/D}]\
           [get_pins {spare_5_sdfh0/D}]\
           [get_pins {spare_5_sdfh1/D}]\
           [get_pins {spare_6_sdfh0/D}]\
           [get_pins {spare_6_sdfh1/D}]\
           [get_pins {spare_7_sdfh0/D}]\
           [get_pins {spare_7_sdfh1/D}]\
           [get_pins {spare_8_sdfh0/D}]\
           [get_pins {spare_8_sdfh1/D}]\
           [get_pins {spare_9_sdfh0/D}]\
           [get_pins {spare_9_sdfh1/D}]\
           [get_pins {tile_idle_q$_SDFF_PN1_/D}]\
           [get_pins {u_candidate_filter/cand_data[0]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[10]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[11]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[12]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[13]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[14]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[15]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[16]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[17]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[18]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[19]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[1]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[20]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[21]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[22]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[23]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[24]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[25]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[26]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[27]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[28]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[29]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[2]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[30]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[31]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[32]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[33]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[34]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[35]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[36]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[37]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[38]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[39]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[3]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[40]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[41]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[42]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[43]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[44]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[45]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[46]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[47]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[48]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[49]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[4]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[50]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[51]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[52]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[53]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[54]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[55]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[5]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[6]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[7]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[8]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_data[9]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/cand_valid$_SDFFE_PN0P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[0]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[10]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[11]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[12]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[13]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[14]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[15]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[16]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[17]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[18]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[19]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[1]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[20]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[21]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[22]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[23]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[2]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[3]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[4]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[5]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[6]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[7]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[8]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_distance[9]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_home$_SDFFE_PN0P_/D}]\
           [get_pins {u_candidate_filter/decided_step[0]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[10]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[11]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[12]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[13]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[14]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[15]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[16]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[17]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[18]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[19]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[1]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[20]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[21]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[22]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[23]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[24]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[25]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[26]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[27]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[28]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[29]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[2]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[30]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[31]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[32]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[33]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[34]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[35]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[36]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[37]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[38]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[39]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[3]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[40]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[41]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[42]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[43]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[44]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[45]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[46]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[47]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[48]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[49]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[4]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[50]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[51]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[52]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[53]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[54]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[55]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[56]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[57]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[58]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[59]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[5]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[60]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[61]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[62]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[63]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[64]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[65]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[66]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[67]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[68]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[69]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[6]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[70]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[71]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[72]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[73]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[74]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[75]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[76]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[77]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[78]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[79]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[7]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[8]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decided_step[9]$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/decision_ready$_SDFF_PN0_/D}]\
           [get_pins {u_candidate_filter/decision_valid$_SDFF_PN0_/D}]\
           [get_pins {u_candidate_filter/has_hops$_DFF_P_/D}]\
           [get_pins {u_candidate_filter/step_pending$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/accumulator[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/accumulator[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/beat_count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/beat_count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/difference_first$_DFF_P_/D}]\
           [get_pins {u_distance_array/difference_last$_DFF_P_/D}]\
           [get_pins {u_distance_array/difference_valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[0].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[10].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[11].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[12].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[13].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[14].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[15].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[16].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[17].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[18].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[19].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[1].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[20].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[21].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[22].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[23].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[24].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[25].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[26].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[27].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[28].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[29].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[2].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[30].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[31].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[3].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[4].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[5].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[6].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[7].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[8].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[0].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[1].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[2].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/g_beat[3].g_part[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/magnitude[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/query_byte[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_lane[9].u_lane/square[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[0].stored[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[1].stored[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[2].stored[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/g_result[3].stored[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_beat[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_beat[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[100]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[101]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[102]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[103]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[104]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[105]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[106]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[107]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[108]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[109]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[110]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[111]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[112]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[113]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[114]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[115]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[116]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[117]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[118]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[119]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[120]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[121]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[122]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[123]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[124]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[125]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[126]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[127]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[128]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[129]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[130]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[131]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[132]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[133]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[134]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[135]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[136]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[137]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[138]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[139]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[140]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[141]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[142]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[143]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[144]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[145]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[146]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[147]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[148]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[149]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[150]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[151]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[152]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[153]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[154]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[155]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[156]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[157]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[158]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[159]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[160]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[161]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[162]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[163]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[164]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[165]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[166]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[167]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[168]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[169]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[170]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[171]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[172]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[173]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[174]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[175]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[176]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[177]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[178]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[179]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[180]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[181]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[182]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[183]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[184]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[185]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[186]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[187]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[188]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[189]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[190]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[191]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[192]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[193]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[194]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[195]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[196]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[197]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[198]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[199]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[200]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[201]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[202]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[203]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[204]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[205]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[206]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[207]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[208]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[209]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[210]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[211]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[212]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[213]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[214]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[215]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[216]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[217]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[218]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[219]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[21]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[220]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[221]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[222]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[223]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[224]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[225]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[226]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[227]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[228]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[229]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[22]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[230]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[231]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[232]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[233]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[234]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[235]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[236]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[237]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[238]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[239]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[23]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[240]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[241]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[242]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[243]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[244]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[245]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[246]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[247]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[248]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[249]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[24]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[250]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[251]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[252]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[253]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[254]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[255]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[25]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[26]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[27]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[28]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[29]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[30]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[31]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[32]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[33]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[34]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[35]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[36]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[37]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[38]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[39]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[40]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[41]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[42]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[43]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[44]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[45]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[46]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[47]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[48]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[49]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[50]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[51]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[52]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[53]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[54]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[55]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[56]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[57]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[58]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[59]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[60]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[61]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[62]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[63]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[64]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[65]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[66]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[67]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[68]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[69]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[70]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[71]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[72]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[73]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[74]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[75]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[76]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[77]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[78]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[79]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[80]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[81]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[82]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[83]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[84]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[85]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[86]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[87]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[88]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[89]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[90]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[91]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[92]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[93]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[94]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[95]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[96]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[97]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[98]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[99]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_data[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_last$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_query$_DFF_P_/D}]\
           [get_pins {u_distance_array/port_valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/read_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_distance_array/read_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_distance_array/reserved[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_distance_array/reserved[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_distance_array/reserved[2]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/result_count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/result_count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/result_count[2]$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/square_first$_DFF_P_/D}]\
           [get_pins {u_distance_array/square_last$_DFF_P_/D}]\
           [get_pins {u_distance_array/square_valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].first$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[0].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[1].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[2].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[3].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[4].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[5].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[6].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].g_group[7].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].last$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[1].valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].first$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[0].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].g_group[1].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].last$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[2].valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].first$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[0]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[10]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[11]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[12]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[13]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[14]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[15]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[16]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[17]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[18]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[19]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[1]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[20]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[2]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[3]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[4]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[5]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[6]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[7]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[8]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].g_group[0].total_q[9]$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].last$_DFF_P_/D}]\
           [get_pins {u_distance_array/u_tree/g_level[3].valid$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/vec_ready$_SDFF_PN0_/D}]\
           [get_pins {u_distance_array/write_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_distance_array/write_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_expander/adj_ready_q$_SDFF_PN0_/D}]\
           [get_pins {u_expander/adj_req_valid_q$_SDFFE_PN0P_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[0]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[10]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[11]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[12]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[13]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[14]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[15]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[16]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[17]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[18]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[19]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[1]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[20]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[21]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[22]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[23]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[24]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[25]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[26]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[27]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[28]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[29]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[2]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[30]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[31]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[3]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[4]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[5]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[6]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[7]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[8]$_DFFE_PP_/D}]\
           [get_pins {u_expander/adj_req_vertex_q[9]$_DFFE_PP_/D}]\
           [get_pins {u_expander/decide_bound[0]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[10]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[11]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[12]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[13]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[14]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[15]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[16]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[17]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[18]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[19]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[1]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[20]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[21]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[22]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[23]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[2]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[3]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[4]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[5]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[6]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[7]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[8]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_bound[9]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[0]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[1]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[2]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[3]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[4]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[5]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[6]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_hops[7]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[0]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[10]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[11]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[12]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[13]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[14]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[15]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[1]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[2]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[3]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[4]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[5]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[6]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[7]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[8]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_query[9]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_valid0$_SDFF_PN0_/D}]\
           [get_pins {u_expander/decide_valid1$_SDFF_PN0_/D}]\
           [get_pins {u_expander/decide_vertex0[0]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[10]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[11]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[12]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[13]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[14]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[15]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[16]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[17]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[18]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[19]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[1]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[20]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[21]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[22]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[23]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[24]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[25]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[26]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[27]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[28]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[29]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[2]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[30]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[31]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[3]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[4]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[5]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[6]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[7]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[8]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex0[9]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[0]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[10]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[11]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[12]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[13]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[14]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[15]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[16]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[17]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[18]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[19]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[1]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[20]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[21]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[22]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[23]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[24]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[25]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[26]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[27]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[28]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[29]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[2]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[30]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[31]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[3]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[4]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[5]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[6]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[7]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[8]$_DFF_P_/D}]\
           [get_pins {u_expander/decide_vertex1[9]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[0].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_expander/g_held[1].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_expander/head_pointer$_SDFFE_PN0P_/D}]\
           [get_pins {u_expander/held_count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_expander/held_count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_expander/lookup_bound[0]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[10]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[11]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[12]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[13]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[14]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[15]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[16]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[17]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[18]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[19]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[1]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[20]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[21]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[22]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[23]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[2]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[3]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[4]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[5]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[6]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[7]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[8]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_bound[9]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[0]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[1]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[2]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[3]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[4]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[5]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[6]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_hops[7]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[0]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[10]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[11]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[12]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[13]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[14]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[15]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[1]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[2]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[3]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[4]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[5]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[6]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[7]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[8]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_query[9]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_valid0_q$_SDFF_PN0_/D}]\
           [get_pins {u_expander/lookup_valid1_q$_SDFF_PN0_/D}]\
           [get_pins {u_expander/lookup_vertex0[0]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[10]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[11]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[12]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[13]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[14]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[15]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[16]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[17]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[18]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[19]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[1]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[20]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[21]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[22]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[23]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[24]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[25]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[26]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[27]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[28]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[29]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[2]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[30]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[31]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[3]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[4]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[5]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[6]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[7]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[8]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex0[9]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[0]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[10]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[11]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[12]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[13]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[14]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[15]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[16]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[17]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[18]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[19]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[1]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[20]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[21]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[22]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[23]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[24]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[25]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[26]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[27]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[28]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[29]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[2]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[30]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[31]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[3]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[4]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[5]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[6]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[7]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[8]$_DFF_P_/D}]\
           [get_pins {u_expander/lookup_vertex1[9]$_DFF_P_/D}]\
           [get_pins {u_expander/port_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[32]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[33]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[34]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[35]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[36]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[37]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[38]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[39]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[40]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[41]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[42]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[43]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[44]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[45]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[46]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[47]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[48]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[49]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[50]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[51]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[52]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[53]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[54]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[55]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[56]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[57]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[58]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[59]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[60]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[61]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[62]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[63]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_last$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_mask[0]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_mask[1]$_DFFE_PP_/D}]\
           [get_pins {u_expander/port_valid$_SDFF_PN0_/D}]\
           [get_pins {u_expander/push0_q$_SDFF_PN0_/D}]\
           [get_pins {u_expander/push1_q$_SDFF_PN0_/D}]\
           [get_pins {u_expander/push_bound[0]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[10]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[11]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[12]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[13]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[14]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[15]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[16]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[17]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[18]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[19]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[1]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[20]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[21]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[22]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[23]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[2]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[3]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[4]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[5]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[6]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[7]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[8]$_DFF_P_/D}]\
           [get_pins {u_expander/push_bound[9]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[0]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[1]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[2]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[3]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[4]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[5]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[6]$_DFF_P_/D}]\
           [get_pins {u_expander/push_hops[7]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[0]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[10]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[11]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[12]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[13]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[14]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[15]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[1]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[2]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[3]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[4]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[5]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[6]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[7]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[8]$_DFF_P_/D}]\
           [get_pins {u_expander/push_query[9]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[0]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[10]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[11]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[12]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[13]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[14]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[15]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[16]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[17]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[18]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[19]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[1]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[20]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[21]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[22]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[23]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[24]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[25]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[26]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[27]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[28]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[29]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[2]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[30]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[31]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[3]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[4]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[5]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[6]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[7]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[8]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex0[9]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[0]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[10]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[11]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[12]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[13]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[14]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[15]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[16]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[17]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[18]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[19]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[1]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[20]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[21]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[22]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[23]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[24]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[25]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[26]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[27]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[28]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[29]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[2]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[30]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[31]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[3]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[4]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[5]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[6]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[7]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[8]$_DFF_P_/D}]\
           [get_pins {u_expander/push_vertex1[9]$_DFF_P_/D}]\
           [get_pins {u_expander/request_pointer$_SDFFE_PN0P_/D}]\
           [get_pins {u_expander/tail_pointer$_SDFFE_PN0P_/D}]\
           [get_pins {u_expander/unrequested_count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_expander/unrequested_count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_input_queue/count_q[0]$_SDFF_PN0_/D}]\
           [get_pins {u_input_queue/count_q[1]$_SDFF_PN0_/D}]\
           [get_pins {u_input_queue/count_q[2]$_SDFF_PN0_/D}]\
           [get_pins {u_input_queue/count_q[3]$_SDFF_PN0_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[0].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[1].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[2].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[3].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[4].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[5].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[6].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_input_queue/g_entry[7].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_input_queue/read_select[0]$_SDFFE_PN1P_/D}]\
           [get_pins {u_input_queue/read_select[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/read_select[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/write_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/write_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_input_queue/write_pointer[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/count_q[0]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/count_q[1]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/count_q[2]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/count_q[3]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/count_q[4]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[0].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[10].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[11].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[12].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[13].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[14].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[15].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[1].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[2].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[3].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[4].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[5].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[6].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[7].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[8].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/g_entry[9].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_neighbour_queue/read_select[0]$_SDFFE_PN1P_/D}]\
           [get_pins {u_neighbour_queue/read_select[10]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[11]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[12]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[13]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[14]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[15]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[8]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/read_select[9]$_SDFFE_PN0P_/D}]\
           [get_pins {u_neighbour_queue/write_pointer[0]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/write_pointer[1]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/write_pointer[2]$_SDFF_PN0_/D}]\
           [get_pins {u_neighbour_queue/write_pointer[3]$_SDFF_PN0_/D}]\
           [get_pins {u_output_queue/count_q[0]$_SDFF_PN0_/D}]\
           [get_pins {u_output_queue/count_q[1]$_SDFF_PN0_/D}]\
           [get_pins {u_output_queue/count_q[2]$_SDFF_PN0_/D}]\
           [get_pins {u_output_queue/count_q[3]$_SDFF_PN0_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[0].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[1].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[2].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[3].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[4].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[5].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[6].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[0]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[10]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[11]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[12]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[13]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[14]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[15]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[16]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[17]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[18]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[19]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[1]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[20]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[21]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[22]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[23]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[24]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[25]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[26]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[27]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[28]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[29]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[2]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[30]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[31]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[32]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[33]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[34]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[35]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[36]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[37]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[38]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[39]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[3]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[40]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[41]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[42]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[43]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[44]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[45]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[46]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[47]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[48]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[49]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[4]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[50]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[51]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[52]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[53]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[54]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[55]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[56]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[57]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[58]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[59]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[5]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[60]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[61]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[62]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[63]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[64]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[65]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[66]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[67]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[68]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[69]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[6]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[70]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[71]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[72]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[73]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[74]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[75]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[76]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[77]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[78]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[79]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[7]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[8]$_DFF_P_/D}]\
           [get_pins {u_output_queue/g_entry[7].entry_data[9]$_DFF_P_/D}]\
           [get_pins {u_output_queue/read_select[0]$_SDFFE_PN1P_/D}]\
           [get_pins {u_output_queue/read_select[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/read_select[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/write_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/write_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_output_queue/write_pointer[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/expect_data$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[10]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[11]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[12]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[13]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[14]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[15]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[8]$_SDFFE_PN1P_/D}]\
           [get_pins {u_ring_node/g_config.config_registers[9]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_acknowledge$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[10]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[11]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[12]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[13]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[14]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[15]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[8]$_SDFFE_PN1P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_core[9]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_hold[9]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_pending$_SDFFE_PP1P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.config_request$_SDFFE_PP0P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.u_config_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.u_config_acknowledge_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.u_config_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/g_config.u_config_crossing.u_config_request_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/ring_out_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_data[9]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/ring_out_valid$_SDFF_PN0_/D}]\
           [get_pins {u_ring_node/selected$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/selected_address[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_address[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/selected_write$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.core_running$_SDFFE_PP0N_/D}]\
           [get_pins {u_ring_node/u_crossing.reset_acknowledge$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.reset_demand$_SDFFE_PN1P_/D}]\
           [get_pins {u_ring_node/u_crossing.reset_report$_SDFF_PP1_/D}]\
           [get_pins {u_ring_node/u_crossing.status_acknowledge$_SDFFE_PP0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[16]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[17]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[18]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[19]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[20]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[21]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[22]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[23]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[24]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[25]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[26]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[27]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[28]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[29]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[30]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[31]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[32]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[33]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[34]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[35]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[36]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[37]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[38]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[39]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[40]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[41]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[42]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[43]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[44]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[45]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[46]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[47]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_hold[9]$_DFFE_PP_/D}]\
           [get_pins {u_ring_node/u_crossing.status_request$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[10]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[11]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[12]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[13]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[14]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[15]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[16]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[17]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[18]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[19]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[20]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[21]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[22]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[23]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[24]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[25]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[26]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[27]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[28]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[29]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[30]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[31]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[32]$_SDFFE_PN1P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[33]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[34]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[35]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[36]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[37]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[38]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[39]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[3]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[40]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[41]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[42]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[43]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[44]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[45]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[46]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[47]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[4]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[5]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[6]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[7]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[8]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.status_ring[9]$_SDFFE_PN0P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_acknowledge_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_demand_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_demand_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_report_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_reset_report_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_status_acknowledge_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_status_acknowledge_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_status_request_sync.first_stage$_DFF_P_/D}]\
           [get_pins {u_ring_node/u_crossing.u_status_request_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_ring_reset_sync.second_stage$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[0].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[1].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[2].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[3].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[4].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[5].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[6].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[32]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[33]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[34]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[35]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[36]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[37]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[38]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[39]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[40]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[41]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[42]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[43]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[44]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[45]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[46]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[47]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[48]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[49]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[50]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[51]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[52]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[53]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[54]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[55]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[56]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[57]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[58]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[59]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[60]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[61]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[62]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[63]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[64]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[65]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[66]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[67]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[68]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[69]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[70]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[71]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[72]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[73]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[74]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[75]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[76]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[77]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[78]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[79]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/g_tag[7].stored[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/read_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/read_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/read_pointer[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/tag_count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_vector_fetch/tag_count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_vector_fetch/tag_count[2]$_SDFF_PN0_/D}]\
           [get_pins {u_vector_fetch/tag_count[3]$_SDFF_PN0_/D}]\
           [get_pins {u_vector_fetch/vec_req_valid$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[0]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[10]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[11]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[12]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[13]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[14]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[15]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[16]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[17]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[18]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[19]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[1]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[20]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[21]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[22]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[23]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[24]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[25]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[26]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[27]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[28]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[29]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[2]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[30]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[31]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[3]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[4]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[5]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[6]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[7]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[8]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/vec_req_vertex[9]$_DFF_P_/D}]\
           [get_pins {u_vector_fetch/write_pointer[0]$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/write_pointer[1]$_SDFFE_PN0P_/D}]\
           [get_pins {u_vector_fetch/write_pointer[2]$_SDFFE_PN0P_/D}]\
           [get_pins {u_visited_filter/bits[0]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[100]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[101]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[102]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[103]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[104]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[105]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[106]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[107]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[108]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[109]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[10]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[110]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[111]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[112]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[113]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[114]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[115]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[116]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[117]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[118]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[119]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[11]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[120]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[121]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[122]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[123]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[124]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[125]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[126]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[127]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[128]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[129]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[12]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[130]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[131]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[132]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[133]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[134]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[135]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[136]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[137]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[138]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[139]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[13]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[140]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[141]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[142]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[143]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[144]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[145]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[146]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[147]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[148]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[149]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[14]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[150]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[151]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[152]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[153]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[154]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[155]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[156]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[157]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[158]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[159]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[15]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[160]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[161]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[162]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[163]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[164]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[165]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[166]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[167]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[168]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[169]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[16]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[170]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[171]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[172]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[173]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[174]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[175]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[176]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[177]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[178]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[179]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[17]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[180]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[181]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[182]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[183]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[184]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[185]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[186]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[187]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[188]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[189]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[18]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[190]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[191]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[192]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[193]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[194]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[195]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[196]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[197]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[198]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[199]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[19]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[1]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[200]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[201]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[202]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[203]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[204]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[205]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[206]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[207]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[208]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[209]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[20]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[210]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[211]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[212]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[213]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[214]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[215]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[216]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[217]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[218]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[219]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[21]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[220]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[221]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[222]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[223]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[224]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[225]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[226]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[227]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[228]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[229]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[22]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[230]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[231]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[232]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[233]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[234]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[235]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[236]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[237]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[238]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[239]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[23]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[240]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[241]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[242]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[243]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[244]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[245]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[246]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[247]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[248]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[249]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[24]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[250]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[251]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[252]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[253]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[254]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[255]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[256]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[257]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[258]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[259]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[25]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[260]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[261]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[262]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[263]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[264]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[265]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[266]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[267]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[268]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[269]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[26]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[270]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[271]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[272]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[273]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[274]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[275]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[276]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[277]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[278]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[279]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[27]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[280]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[281]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[282]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[283]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[284]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[285]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[286]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[287]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[288]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[289]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[28]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[290]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[291]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[292]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[293]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[294]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[295]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[296]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[297]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[298]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[299]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[29]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[2]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[300]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[301]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[302]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[303]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[304]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[305]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[306]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[307]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[308]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[309]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[30]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[310]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[311]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[312]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[313]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[314]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[315]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[316]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[317]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[318]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[319]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[31]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[320]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[321]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[322]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[323]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[324]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[325]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[326]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[327]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[328]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[329]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[32]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[330]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[331]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[332]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[333]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[334]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[335]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[336]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[337]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[338]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[339]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[33]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[340]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[341]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[342]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[343]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[344]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[345]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[346]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[347]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[348]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[349]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[34]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[350]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[351]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[352]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[353]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[354]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[355]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[356]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[357]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[358]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[359]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[35]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[360]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[361]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[362]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[363]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[364]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[365]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[366]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[367]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[368]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[369]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[36]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[370]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[371]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[372]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[373]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[374]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[375]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[376]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[377]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[378]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[379]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[37]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[380]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[381]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[382]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[383]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[384]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[385]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[386]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[387]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[388]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[389]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[38]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[390]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[391]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[392]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[393]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[394]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[395]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[396]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[397]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[398]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[399]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[39]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[3]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[400]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[401]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[402]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[403]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[404]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[405]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[406]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[407]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[408]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[409]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[40]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[410]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[411]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[412]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[413]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[414]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[415]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[416]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[417]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[418]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[419]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[41]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[420]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[421]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[422]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[423]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[424]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[425]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[426]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[427]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[428]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[429]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[42]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[430]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[431]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[432]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[433]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[434]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[435]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[436]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[437]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[438]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[439]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[43]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[440]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[441]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[442]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[443]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[444]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[445]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[446]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[447]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[448]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[449]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[44]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[450]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[451]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[452]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[453]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[454]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[455]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[456]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[457]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[458]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[459]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[45]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[460]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[461]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[462]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[463]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[464]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[465]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[466]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[467]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[468]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[469]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[46]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[470]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[471]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[472]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[473]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[474]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[475]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[476]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[477]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[478]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[479]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[47]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[480]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[481]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[482]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[483]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[484]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[485]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[486]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[487]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[488]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[489]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[48]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[490]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[491]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[492]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[493]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[494]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[495]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[496]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[497]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[498]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[499]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[49]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[4]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[500]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[501]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[502]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[503]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[504]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[505]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[506]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[507]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[508]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[509]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[50]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[510]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[511]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[51]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[52]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[53]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[54]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[55]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[56]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[57]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[58]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[59]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[5]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[60]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[61]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[62]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[63]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[64]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[65]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[66]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[67]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[68]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[69]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[6]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[70]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[71]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[72]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[73]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[74]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[75]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[76]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[77]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[78]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[79]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[7]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[80]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[81]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[82]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[83]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[84]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[85]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[86]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[87]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[88]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[89]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[8]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[90]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[91]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[92]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[93]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[94]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[95]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[96]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[97]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[98]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[99]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/bits[9]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/clear_due$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/clear_request$_SDFF_PN1_/D}]\
           [get_pins {u_visited_filter/cleared$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[0]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[1]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[2]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[3]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[8]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/count[9]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/group_read0[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read0[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_read1[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select0[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/group_select1[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index0[8]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index1[8]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held0[8]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[0]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[1]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[2]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[3]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[4]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[5]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[6]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[7]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_held1[8]$_DFFE_PP_/D}]\
           [get_pins {u_visited_filter/index_valid0$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/index_valid1$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/older_index0[0]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[1]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[2]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[3]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[4]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[5]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[6]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[7]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index0[8]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[0]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[1]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[2]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[3]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[4]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[5]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[6]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[7]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_index1[8]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/older_set0$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/older_set1$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/select_high0[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high0[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high0[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high0[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high0[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high0[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high0[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high0[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high1[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high1[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high1[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high1[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_high1[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high1[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high1[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_high1[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low0[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low0[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low0[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low0[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low0[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low0[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low0[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low0[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low1[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low1[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low1[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low1[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_low1[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low1[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low1[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_low1[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle0[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[0]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[1]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[2]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[3]$_SDFFCE_PP0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[4]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[5]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[6]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/select_middle1[7]$_SDFFCE_PN0P_/D}]\
           [get_pins {u_visited_filter/set0$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set1$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high0[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high0[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high0[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high0[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high0[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high0[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high0[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high0[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high1[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high1[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high1[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high1[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_high1[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high1[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high1[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_high1[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_index0[0]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[1]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[2]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[3]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[4]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[5]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[6]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[7]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index0[8]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[0]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[1]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[2]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[3]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[4]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[5]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[6]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[7]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_index1[8]$_DFF_P_/D}]\
           [get_pins {u_visited_filter/set_low0[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low0[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low0[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low0[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low0[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low0[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low0[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low0[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low1[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low1[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low1[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low1[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_low1[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low1[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low1[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_low1[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle0[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle0[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle0[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle0[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle0[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle0[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle0[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle0[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle1[0]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle1[1]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle1[2]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle1[3]$_SDFF_PP0_/D}]\
           [get_pins {u_visited_filter/set_middle1[4]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle1[5]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle1[6]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/set_middle1[7]$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/valid0$_SDFF_PN0_/D}]\
           [get_pins {u_visited_filter/valid1$_SDFF_PN0_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {adj_ready}]
set_load -pin_load 10.0000 [get_ports {adj_req_valid}]
set_load -pin_load 10.0000 [get_ports {cand_valid}]
set_load -pin_load 10.0000 [get_ports {msg_in_ready}]
set_load -pin_load 10.0000 [get_ports {msg_out_valid}]
set_load -pin_load 10.0000 [get_ports {ring_out_valid}]
set_load -pin_load 10.0000 [get_ports {tile_idle}]
set_load -pin_load 10.0000 [get_ports {vec_ready}]
set_load -pin_load 10.0000 [get_ports {vec_req_valid}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[31]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[30]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[29]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[28]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[27]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[26]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[25]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[24]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[23]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[22]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[21]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[20]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[19]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[18]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[17]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[16]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[15]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[14]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[13]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[12]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[11]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[10]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[9]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[8]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[7]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[6]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[5]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[4]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[3]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[2]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[1]}]
set_load -pin_load 10.0000 [get_ports {adj_req_vertex[0]}]
set_load -pin_load 10.0000 [get_ports {cand_data[55]}]
set_load -pin_load 10.0000 [get_ports {cand_data[54]}]
set_load -pin_load 10.0000 [get_ports {cand_data[53]}]
set_load -pin_load 10.0000 [get_ports {cand_data[52]}]
set_load -pin_load 10.0000 [get_ports {cand_data[51]}]
set_load -pin_load 10.0000 [get_ports {cand_data[50]}]
set_load -pin_load 10.0000 [get_ports {cand_data[49]}]
set_load -pin_load 10.0000 [get_ports {cand_data[48]}]
set_load -pin_load 10.0000 [get_ports {cand_data[47]}]
set_load -pin_load 10.0000 [get_ports {cand_data[46]}]
set_load -pin_load 10.0000 [get_ports {cand_data[45]}]
set_load -pin_load 10.0000 [get_ports {cand_data[44]}]
set_load -pin_load 10.0000 [get_ports {cand_data[43]}]
set_load -pin_load 10.0000 [get_ports {cand_data[42]}]
set_load -pin_load 10.0000 [get_ports {cand_data[41]}]
set_load -pin_load 10.0000 [get_ports {cand_data[40]}]
set_load -pin_load 10.0000 [get_ports {cand_data[39]}]
set_load -pin_load 10.0000 [get_ports {cand_data[38]}]
set_load -pin_load 10.0000 [get_ports {cand_data[37]}]
set_load -pin_load 10.0000 [get_ports {cand_data[36]}]
set_load -pin_load 10.0000 [get_ports {cand_data[35]}]
set_load -pin_load 10.0000 [get_ports {cand_data[34]}]
set_load -pin_load 10.0000 [get_ports {cand_data[33]}]
set_load -pin_load 10.0000 [get_ports {cand_data[32]}]
set_load -pin_load 10.0000 [get_ports {cand_data[31]}]
set_load -pin_load 10.0000 [get_ports {cand_data[30]}]
set_load -pin_load 10.0000 [get_ports {cand_data[29]}]
set_load -pin_load 10.0000 [get_ports {cand_data[28]}]
set_load -pin_load 10.0000 [get_ports {cand_data[27]}]
set_load -pin_load 10.0000 [get_ports {cand_data[26]}]
set_load -pin_load 10.0000 [get_ports {cand_data[25]}]
set_load -pin_load 10.0000 [get_ports {cand_data[24]}]
set_load -pin_load 10.0000 [get_ports {cand_data[23]}]
set_load -pin_load 10.0000 [get_ports {cand_data[22]}]
set_load -pin_load 10.0000 [get_ports {cand_data[21]}]
set_load -pin_load 10.0000 [get_ports {cand_data[20]}]
set_load -pin_load 10.0000 [get_ports {cand_data[19]}]
set_load -pin_load 10.0000 [get_ports {cand_data[18]}]
set_load -pin_load 10.0000 [get_ports {cand_data[17]}]
set_load -pin_load 10.0000 [get_ports {cand_data[16]}]
set_load -pin_load 10.0000 [get_ports {cand_data[15]}]
set_load -pin_load 10.0000 [get_ports {cand_data[14]}]
set_load -pin_load 10.0000 [get_ports {cand_data[13]}]
set_load -pin_load 10.0000 [get_ports {cand_data[12]}]
set_load -pin_load 10.0000 [get_ports {cand_data[11]}]
set_load -pin_load 10.0000 [get_ports {cand_data[10]}]
set_load -pin_load 10.0000 [get_ports {cand_data[9]}]
set_load -pin_load 10.0000 [get_ports {cand_data[8]}]
set_load -pin_load 10.0000 [get_ports {cand_data[7]}]
set_load -pin_load 10.0000 [get_ports {cand_data[6]}]
set_load -pin_load 10.0000 [get_ports {cand_data[5]}]
set_load -pin_load 10.0000 [get_ports {cand_data[4]}]
set_load -pin_load 10.0000 [get_ports {cand_data[3]}]
set_load -pin_load 10.0000 [get_ports {cand_data[2]}]
set_load -pin_load 10.0000 [get_ports {cand_data[1]}]
set_load -pin_load 10.0000 [get_ports {cand_data[0]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[79]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[78]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[77]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[76]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[75]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[74]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[73]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[72]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[71]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[70]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[69]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[68]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[67]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[66]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[65]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[64]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[63]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[62]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[61]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[60]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[59]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[58]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[57]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[56]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[55]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[54]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[53]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[52]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[51]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[50]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[49]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[48]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[47]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[46]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[45]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[44]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[43]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[42]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[41]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[40]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[39]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[38]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[37]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[36]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[35]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[34]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[33]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[32]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[31]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[30]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[29]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[28]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[27]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[26]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[25]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[24]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[23]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[22]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[21]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[20]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[19]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[18]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[17]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[16]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[15]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[14]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[13]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[12]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[11]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[10]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[9]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[8]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[7]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[6]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[5]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[4]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[3]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[2]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[1]}]
set_load -pin_load 10.0000 [get_ports {msg_out_data[0]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[15]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[14]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[13]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[12]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[11]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[10]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[9]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[8]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 10.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[31]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[30]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[29]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[28]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[27]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[26]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[25]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[24]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[23]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[22]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[21]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[20]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[19]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[18]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[17]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[16]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[15]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[14]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[13]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[12]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[11]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[10]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[9]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[8]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[7]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[6]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[5]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[4]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[3]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[2]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[1]}]
set_load -pin_load 10.0000 [get_ports {vec_req_vertex[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_req_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cand_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_out_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_query}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_req_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_mask[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adj_mask[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {home_bound[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {msg_in_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[255]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[254]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[253]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[252]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[251]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[250]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[249]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[248]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[247]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[246]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[245]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[244]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[243]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[242]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[241]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[240]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[239]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[238]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[237]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[236]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[235]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[234]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[233]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[232]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[231]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[230]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[229]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[228]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[227]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[226]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[225]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[224]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[223]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[222]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[221]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[220]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[219]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[218]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[217]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[216]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[215]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[214]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[213]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[212]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[211]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[210]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[209]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[208]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[207]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[206]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[205]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[204]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[203]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[202]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[201]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[200]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[199]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[198]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[197]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[196]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[195]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[194]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[193]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[192]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[191]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[190]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[189]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[188]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[187]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[186]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[185]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[184]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[183]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[182]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[181]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[180]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[179]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[178]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[177]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[176]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[175]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[174]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[173]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[172]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[171]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[170]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[169]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[168]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[167]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[166]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[165]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[164]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[163]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[162]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[161]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[160]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[159]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[158]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[157]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[156]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[155]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[154]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[153]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[152]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[151]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[150]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[149]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[148]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[147]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[146]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[145]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[144]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[143]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[142]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[141]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_data[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
