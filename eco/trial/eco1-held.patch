--- a/eco/eco1.tcl
+++ b/eco/eco1.tcl
@@ -563,8 +563,8 @@
 global_route -end_incremental
 step_done global
 set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
-if {$reroute ni {"" all}} {
-  error "eco1: ECO_REROUTE must be empty or all, not $reroute"
+if {$reroute ni {"" all held}} {
+  error "eco1: ECO_REROUTE must be empty, all or held, not $reroute"
 }
 if {$reroute eq "all"} {
   set rerouted 0
@@ -580,7 +580,31 @@
   detailed_route -output_drc [file join $::env(ECO_REPORTS) drc.rpt] \
     -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5
 }
-eco_detailed_route
+if {$reroute eq "held"} {
+  # ECO_REROUTE = held: the unrouted nets are routed in a session of their
+  # own (eco/trial/held_route.py), in which every other net's wires are
+  # held as fixed special wiring, and their wires are then copied into this
+  # database (eco/trial/held_wires.tcl).
+  set patched [file join $::env(ECO_REPORTS) patched.odb]
+  set routed_wires [file join $::env(ECO_REPORTS) routed_wires.txt]
+  write_db $patched
+  step_done write
+  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "patched"} {
+    puts "eco1: stopped before the held route, as ECO_STOP asks"
+    exit
+  }
+  set ::env(HELD_IN) $patched
+  set ::env(HELD_OUT) $routed_wires
+  set ::env(HELD_REPORTS) $::env(ECO_REPORTS)
+  set ::env(HELD_LAYERS) "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
+  set ::env(HELD_THREADS) [thread_count]
+  exec openroad -no_init -python -threads [thread_count] -exit $repo/eco/trial/held_route.py \
+    >@ stdout 2>@ stderr
+  source $repo/eco/trial/held_wires.tcl
+  eco_read_wires $block $routed_wires
+} else {
+  eco_detailed_route
+}
 step_done detailed
 
 # Rerouted nets can break the antenna rule again: repair and route again,
