# CHAINS 0 TO 6 (clk)
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# CHAIN 7 (pclk)
set_input_delay -clock pclk -max 10.0 [get_ports {scan_in[7]}]
set_input_delay -clock pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock pclk -max 10.0 [get_ports {scan_out[7]}]
set_output_delay -clock pclk -min 0.0 [get_ports {scan_out[7]}]
