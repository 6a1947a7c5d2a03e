--- a/design.json
+++ b/design.json
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 8.695,
-      "target_ns": 8.695
+      "period_ns": 7.407,
+      "target_ns": 7.407
     },
     {
       "port": "pclk",
@@ -56,18 +56,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls +seed=2",
-      "+test=commit +seed=3",
-      "+test=reset +seed=4",
-      "+test=apb +seed=5",
-      "+test=frames +seed=6",
-      "+test=edges +seed=7",
-      "+test=clip +seed=10",
-      "+test=check +seed=11",
-      "+test=idle",
-      "+test=quarter +seed=9",
-      "+test=registers"
+      "+test=workload +period_ns=7.407",
+      "+test=stalls +seed=2 +period_ns=7.407",
+      "+test=commit +seed=3 +period_ns=7.407",
+      "+test=reset +seed=4 +period_ns=7.407",
+      "+test=apb +seed=5 +period_ns=7.407",
+      "+test=frames +seed=6 +period_ns=7.407",
+      "+test=edges +seed=7 +period_ns=7.407",
+      "+test=clip +seed=10 +period_ns=7.407",
+      "+test=check +seed=11 +period_ns=7.407",
+      "+test=idle +period_ns=7.407",
+      "+test=quarter +seed=9 +period_ns=7.407",
+      "+test=registers +period_ns=7.407"
     ]
   },
   "spec": "doc/specification.rst",
