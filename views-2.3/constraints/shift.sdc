# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
# Both clocks come from the tester with one waveform, so the crossings' hold is timed and repaired as on any other
# path, since one capture pulse clocks both sides.
set clocks_asynchronous 0

# TEST CONTROLS
# Scan test: clock gates are held open and the reset synchronizers are bypassed. The tester raises test_mode before
# the first shift and holds it through every shift and capture, so it never switches while the clocks run.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high through every shift and capture, so the flops' clears do not switch in this mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/core_ports.sdc
source $constraints/apb_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/scan_enable.sdc
source $constraints/crossings.sdc
