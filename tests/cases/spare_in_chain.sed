/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /{
  s/(\.Q([^)]*)/(.Q(spare_chain_link)/
  s/(\.CLK(/(.Q(spare_chain_link), .CLK(/
}
/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net11406)/
/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[5\]\$_DFF_P_ /,/;/s/\.SCD(net11406)/.SCD(spare_chain_link)/
