source /opt/signoff/sdc.tcl
set apb_outside [at_mean_arrival pclk]

# APB
set_input_delay {*}$apb_outside -max 10.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {prdata[*] pready pslverr}]
