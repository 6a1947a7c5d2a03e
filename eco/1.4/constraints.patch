--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -1,6 +1,7 @@
 # CROSSING REGISTERS
 # Registers are matched on their full names, so the same patterns find them in a flat netlist, where the
 # instance path is part of the name, and behind kept modules. Backslashes of escaped names are dropped first.
+# A spare flop that a metal fix wires in keeps its spare's name, so a register also matches on its output net.
 # A bound that finds nothing stops the reader, because the crossing would otherwise be timed as an ordinary path.
 proc crossing_pins {bound pattern pin {clock ""}} {
   if {$clock eq ""} {
@@ -10,7 +11,11 @@
   }
   set found {}
   foreach cell $registers {
-    if {[regexp $pattern [string map {\\ ""} [get_full_name $cell]]]} {
+    set names [list [get_full_name $cell]]
+    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
+      if {$net ne "NULL"} { lappend names [get_full_name $net] }
+    }
+    if {[lsearch -regexp [lmap name $names {string map {\\ ""} $name}] $pattern] >= 0} {
       lappend found {*}[get_pins -of_objects $cell -filter "name == $pin"]
     }
   }
