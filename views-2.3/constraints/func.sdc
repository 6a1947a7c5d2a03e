# Speed grade of release 2.0: the core clock runs at 135 MHz, and every bound of one core clock period follows it.
# CLOCKS
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set clocks_asynchronous 1

# TEST CONTROLS
# Functional mode: clock gates follow their own enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/environment.sdc
source $constraints/core_ports.sdc
source $constraints/apb_ports.sdc
source $constraints/scan_ports.sdc

# SCAN PORTS
# The tester uses the scan ports in shift mode only, and in functional mode no register captures scan_in.
set_false_path -from [get_ports scan_in*]
# In functional mode scan_out shows the last flop of each chain, which nothing outside samples.
set_false_path -to [get_ports scan_out*]

source $constraints/resets.sdc
source $constraints/crossings.sdc
