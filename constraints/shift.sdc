# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# TEST CONTROLS
# Scan shift: clock gates are held open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes the previous flop of its chain.
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/core_ports.sdc
source $constraints/apb_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
