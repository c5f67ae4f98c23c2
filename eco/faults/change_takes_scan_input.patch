Deliberate test bug for sign-off's fault check, never to be applied to the design.
The change joins the summary bit to the scan input of report bit 56 in place
of its data input, which cuts a scan chain. The shift simulation of the final
netlist (make scan-shift-final) must fail on it.

--- a/flow/change.tcl
+++ b/flow/change.tcl
@@ -175,7 +175,7 @@
   A $summary_load B $hold_east X $summary_sat
 spare spare_7_0_or2_1_0     "report bit 56 input" \
   A $report_d56 B $summary_sat X $report_d
-join_pin u_report.report_data\[56\]\$_DFFE_PP0P_ D $report_d
+join_pin u_report.report_data\[56\]\$_DFFE_PP0P_ SCD $report_d
 
 # ----------------------------------------------------------------------------
 # ID register 0x4E504432
