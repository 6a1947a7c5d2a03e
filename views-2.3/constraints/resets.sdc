# CORE RESET
# rst_n is asynchronous. It reaches the clears of the core reset synchronizer and of the synchronizer that shows the
# core reset to the APB side, so only its wire delay is bounded.
set_max_delay -ignore_clock_latency 7.407 -from [get_ports rst_n]
# Release is retimed by the reset synchronizers, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# APB RESET
# presetn is asynchronous and reaches the clears of the APB reset synchronizers on pclk and on clk, so only its wire
# delay is bounded.
set_max_delay -ignore_clock_latency 7.407 -from [get_ports presetn]
# Release is retimed by the APB reset synchronizers, so the asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports presetn]
