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
