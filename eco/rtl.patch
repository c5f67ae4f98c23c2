# ============================================================================
# rtl.patch
# Release 1.1 RTL: summary word SAT flag and ID revision
# ============================================================================
--- a/rtl/npd.sv
+++ b/rtl/npd.sv
@@ -283,6 +283,7 @@
   logic [LANES-1:0][BANK_ADDR_W-1:0] acc_write_addr;
   logic [LANES-1:0][BANK_DATA_W-1:0] acc_write_data;
   logic [LANES-1:0]                  lane_busy;
+  logic [LANES-1:0]                  lane_sat;
 
   // Read data of every bank, indexed [bank lane][parity] and [bank lane][hop6]
   logic [1:0][1:0][BANK_DATA_W-1:0]  bgbuf_rdata;
@@ -318,7 +319,8 @@
       .acc_write_hop6   (acc_write_hop6[l]),
       .acc_write_addr   (acc_write_addr[l]),
       .acc_write_data   (acc_write_data[l]),
-      .busy             (lane_busy[l])
+      .busy             (lane_busy[l]),
+      .sat              (lane_sat[l])
     );
   end
 
@@ -340,6 +342,16 @@
   logic [3:0][METRIC_W-1:0]       res_metric;
   logic [NOISE_W-1:0]             res_noise;
   logic                           res_taken;
+  logic                           res_sat;
+
+  // The flag of the window whose search starts is held for its summary word,
+  // since the next window may clip while that word waits at a stalled port.
+  // The register has no reset, like the spare flop that holds it.
+  always_ff @(posedge clk_core) begin
+    if (search_start) begin
+      res_sat <= |lane_sat;
+    end
+  end
 
   npd_timing_search u_timing_search (
     .clk           (clk_core),
@@ -376,6 +388,7 @@
     .res_bin       (res_bin),
     .res_metric    (res_metric),
     .res_noise     (res_noise),
+    .res_sat       (res_sat),
     .res_taken     (res_taken),
     .report_data   (report_data),
     .report_valid  (report_valid),
--- a/rtl/npd_lane.sv
+++ b/rtl/npd_lane.sv
@@ -44,7 +44,8 @@
   output logic [BANK_ADDR_W-1:0]              acc_write_addr,
   output logic [BANK_DATA_W-1:0]              acc_write_data,
 
-  output logic                                busy
+  output logic                                busy,
+  output logic                                sat
 );
 
   localparam int MUL_W = 2 * BEAM_W;
@@ -407,6 +408,31 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Clip flag
+  // --------------------------------------------------------------------------
+  function automatic logic add_overflows(input logic signed [ACC_W-1:0]  total,
+                                         input logic signed [PROD_W-1:0] term);
+    logic signed [ACC_W:0] sum;
+    sum = {total[ACC_W-1], total} + (ACC_W + 1)'(term);
+    return sum[ACC_W] != sum[ACC_W-1];
+  endfunction
+
+  logic overflow;
+
+  assign overflow = add_overflows(stored_i, product_i4) || add_overflows(stored_q, product_q4);
+
+  // The adder also sees stale bank data on empty cycles and first writes, so
+  // only a valid add that is not a first write can clip. First writes clear
+  // the flag, and they follow every add of an abandoned window in pipeline
+  // order. The register is ungated and has no reset, like the spare flop that
+  // holds it.
+  always_ff @(posedge clk) begin
+    if (valid4) begin
+      sat <= !first4 && (sat || overflow);
+    end
+  end
+
   assign acc_write      = valid5;
   assign acc_write_lane = lane_of(target5.lane);
   assign acc_write_hop6 = target5.hop6;
--- a/rtl/npd_regs.sv
+++ b/rtl/npd_regs.sv
@@ -40,7 +40,7 @@
   input  logic                       core_busy
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'h4E50_4431;
+  localparam logic [31:0] ID_VALUE      = 32'h4E50_4432;
   localparam logic [9:0]  WORD_ID       = 10'h000;
   localparam logic [9:0]  WORD_CTRL     = 10'h001;
   localparam logic [9:0]  WORD_CMD      = 10'h002;
--- a/rtl/npd_report.sv
+++ b/rtl/npd_report.sv
@@ -16,6 +16,7 @@
   input  logic [3:0][5:0]           res_bin,
   input  logic [3:0][METRIC_W-1:0]  res_metric,
   input  logic [NOISE_W-1:0]        res_noise,
+  input  logic                      res_sat,
   output logic                      res_taken,
 
   output logic [63:0]               report_data,
@@ -37,7 +38,7 @@
 
   always_comb begin
     if (word_index == res_count) begin
-      next_word = {1'b1, res_carrier, res_count, 15'd0, res_noise};
+      next_word = {1'b1, res_carrier, res_count, res_sat, 14'd0, res_noise};
     end else begin
       next_word = {1'b0,
                    res_carrier,
