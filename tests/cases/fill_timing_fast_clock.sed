s/^create_clock -name clk -period 8.695 /create_clock -name clk -period 4.695 /
