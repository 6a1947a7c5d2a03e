# APB
set_input_delay -clock pclk -max 10.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay -clock pclk -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay -clock pclk -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay -clock pclk -min 0.0 [get_ports {prdata[*] pready pslverr}]
