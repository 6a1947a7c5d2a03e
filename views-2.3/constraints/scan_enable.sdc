# SCAN ENABLE
# The tester switches scan_en between shift and capture with the clocks running, and it reaches the scan flops of
# both clocks, so it has the scan ports' budget against each. The two clocks come from the tester in shift, so the
# budget of each is timed at the flops of the other too, which costs a few hold buffers at the clk flops.
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
set_input_delay -clock pclk -max 10.0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -min 0.0 -add_delay [get_ports scan_en]

