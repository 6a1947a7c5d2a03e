/sg13g2_sdfrbpq_[0-9] \\u_apb_regs\/prdata_q\[0\]\$/,/;/s/\.CLK([^)]*)/.CLK(clk)/
