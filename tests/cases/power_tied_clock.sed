/sg13g2_sdfrbpq_1 \\gen_image\[0\]\.u_ring\/block_last\[1\]\$_DFF_PP0_ /,/;/s/\.CLK([^)]*)/.CLK(net7436)/
