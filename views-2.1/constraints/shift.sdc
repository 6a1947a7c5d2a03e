# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# TEST CONTROLS
# Scan test: clock gates are held open and the reset synchronizers are bypassed. The tester raises test_mode before
# the first shift and holds it through every shift and capture, so it never switches while the clocks run.
set_case_analysis 1 [get_ports test_mode]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/core_ports.sdc
source $constraints/apb_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/scan_enable.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
