--- a/tests/cases/spare_in_chain.sed
+++ b/tests/cases/spare_in_chain.sed
@@ -2,5 +2,5 @@
   s/(\.Q([^)]*)/(.Q(spare_chain_link)/
   s/(\.CLK(/(.Q(spare_chain_link), .CLK(/
 }
-/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net6933)/
-/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[9\]\$_DFF_P_ /,/;/s/\.SCD(net6933)/.SCD(spare_chain_link)/
+/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net6903)/
+/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[27\]\$_DFF_P_ /,/;/s/\.SCD(net6903)/.SCD(spare_chain_link)/
--- a/tests/cases/fill_nets.txt
+++ b/tests/cases/fill_nets.txt
@@ -1,6 +1,6 @@
 _00001_
 _00009_
 _00980_
-_02884_
+_02883_
 _04450_
 gen_lane\[5\].u_lane\/g_field\[3\].field_q\[8\]
