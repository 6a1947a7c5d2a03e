source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# SCAN ENABLE
# The tester switches scan_en between shift and capture with the clocks running, and it reaches the scan flops of
# both clocks, so it is timed against each with the scan ports' budget.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]

# CLOCK OF EACH ENABLE
# Each scan flop's enable is budgeted against the mean arrival of its own clock, as its scan input is. The two
# clocks' mean arrivals lie about 1 ns apart at the slow corner, so the clk budget is not applied to pclk flops.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# Likewise the pclk budget is not applied to clk flops.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
