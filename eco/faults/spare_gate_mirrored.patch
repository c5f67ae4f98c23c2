Deliberate test bug for sign-off's fault check, never to be applied to the design.
The change mirrors a spare gate in its row, which changes the base layers under
it. The mask comparison with release 1.0 (make masks) must fail on it.

--- a/flow/change.tcl
+++ b/flow/change.tcl
@@ -142,6 +142,11 @@
   S $valid4 A0 $collect A1 $collect_new X $collect_d
 spare spare_4_1_dfrbpq_1_0  "SAT collecting register" \
   D $collect_d Q $collect
+set mirrored [find_inst spare_4_1_or2_1_0]
+set left [[$mirrored getBBox] xMin]
+$mirrored setOrient MY
+lassign [$mirrored getLocation] x y
+$mirrored setLocation [expr {$x + $left - [[$mirrored getBBox] xMin]}] $y
 
 # ----------------------------------------------------------------------------
 # Holding register
