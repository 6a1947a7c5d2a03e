source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# SCAN ENABLE
# The tester switches scan_en between shift and capture with the clocks running, and it reaches the scan flops of
# both clocks, so it has the scan ports' budget against each. The two clocks come from the tester in shift, so the
# budget of each is timed at the flops of the other too, which costs a few hold buffers at the clk flops.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]

