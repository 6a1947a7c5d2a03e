# FRONT-END BUS
set_input_delay -clock clk -max 3.5 [get_ports {fe_valid fe_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {fe_valid fe_data[*]}]
set_output_delay -clock clk -max 3.5 [get_ports fe_ready]
set_output_delay -clock clk -min 0.0 [get_ports fe_ready]

# REPORT STREAM
set_input_delay -clock clk -max 4.3 [get_ports rep_ready]
set_input_delay -clock clk -min 0.0 [get_ports rep_ready]
set_output_delay -clock clk -max 4.3 [get_ports {rep_valid rep_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {rep_valid rep_data[*]}]
