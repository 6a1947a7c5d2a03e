/sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_1 /s/\.CLK([^)]*)/.CLK(clknet_leaf_0__00398_)/
