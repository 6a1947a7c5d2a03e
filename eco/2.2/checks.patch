--- a/scripts/views_budgets.py
+++ b/scripts/views_budgets.py
@@ -194,8 +194,9 @@
 PORTS = r"\[(?:get_ports\s+(?:\{(?P<list>[^}]*)\}|(?P<one>\S+))|(?P<all>all_outputs|all_clocks))\]"
 LINES = {
     "clock": re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]$"),
-    "case": re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+\S+\]$"),
+    "case": re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+(\S+|\{[\w\s]+\})\]$"),
     "folder": re.compile(r"set\s+constraints\s+\[file\s+dirname\s+\[info\s+script\]\]$"),
+    "flag": re.compile(r"set\s+clocks_asynchronous\s+[01]$"),
     "source": re.compile(r"source\s+\$constraints/(\S+\.sdc)$"),
     "false": re.compile(r"set_false_path\s+-(from|to)\s+" + PORTS + r"$"),
     "delay": re.compile(r"set_(input|output)_delay\s+-clock\s+(\w+)\s+-(max|min)\s+([\d.]+)\s+(?:-add_delay\s+)?"
--- a/tests/cases/spare_in_chain.sed
+++ b/tests/cases/spare_in_chain.sed
@@ -2,5 +2,5 @@
   s/(\.Q([^)]*)/(.Q(spare_chain_link)/
   s/(\.CLK(/(.Q(spare_chain_link), .CLK(/
 }
-/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net10504)/
-/sg13g2_sdfrbpq_1 \\u_apb_regs\/tip_tune_q\[19\]\$_DFF_P_ /,/;/s/\.SCD(net10504)/.SCD(spare_chain_link)/
+/sg13g2_sdfrbpq_1 spare_g32_sdfrbpq_1 /,/;/s/\.SCD([^)]*)/.SCD(net6933)/
+/sg13g2_sdfrbpq_1 \\u_apb_regs\/ring_tune_q\[9\]\$_DFF_P_ /,/;/s/\.SCD(net6933)/.SCD(spare_chain_link)/
