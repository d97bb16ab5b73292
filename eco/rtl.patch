diff -ru a/rtl/ccf.sv b/rtl/ccf.sv
--- a/rtl/ccf.sv	2026-12-25 03:14:19.160672752 +0000
+++ b/rtl/ccf.sv	2026-12-25 03:55:38.501408466 +0000
@@ -97,6 +97,7 @@
   logic [1:0]             write_round;
   logic                   synced;
   logic                   order_error;
+  logic                   clear_first;
   logic                   input_hold;
 
   // Taps and datapath
@@ -120,6 +121,8 @@
   logic [31:0]            lane1_q;
   logic                   round_enable;
   logic [63:0]            ob_wdata;
+  logic                   saturated;
+  logic [3:0]             sat_chain;
 
   // Output side
   logic                   ob_wr_en;
@@ -223,7 +226,9 @@
     .active_bank   (bank_select),
     .order_error   (order_error),
     .synced        (synced),
-    .primed        (primed)
+    .primed        (primed),
+    .saturated     (saturated),
+    .sat_chain     (sat_chain)
   );
 
   ccf_input u_input (
@@ -257,6 +262,7 @@
     .write_round   (write_round),
     .synced        (synced),
     .order_error   (order_error),
+    .clear_first   (clear_first),
     .input_hold    (input_hold)
   );
 
@@ -372,15 +378,22 @@
     .sum_q      (lane1_q)
   );
 
+  // The chain of the word written at edge 7 is held in its buffer address
   ccf_round u_round (
-    .clk      (core_clk),
-    .scan_en  (scan_en),
-    .enable   (round_enable),
-    .lane0_i  (lane0_i),
-    .lane0_q  (lane0_q),
-    .lane1_i  (lane1_i),
-    .lane1_q  (lane1_q),
-    .ob_wdata (ob_wdata)
+    .clk        (core_clk),
+    .rst        (core_rst),
+    .scan_en    (scan_en),
+    .enable     (round_enable),
+    .lane0_i    (lane0_i),
+    .lane0_q    (lane0_q),
+    .lane1_i    (lane1_i),
+    .lane1_q    (lane1_q),
+    .ob_wdata   (ob_wdata),
+    .written    (ob_wr_en),
+    .clear      (clear_first),
+    .word_chain ({ob_wr_macro[0], ob_wr_addr[7:5]}),
+    .saturated  (saturated),
+    .sat_chain  (sat_chain)
   );
 
   ccf_output u_output (
diff -ru a/rtl/ccf_input.sv b/rtl/ccf_input.sv
--- a/rtl/ccf_input.sv	2026-12-25 03:14:19.161045921 +0000
+++ b/rtl/ccf_input.sv	2026-12-25 03:14:19.322242587 +0000
@@ -35,6 +35,7 @@
   output logic [1:0]   write_round,
   output logic         synced,
   output logic         order_error,
+  output logic         clear_first,
   output logic         input_hold
 );
 
@@ -42,7 +43,6 @@
 
   // Error clear
   logic        clear_seen;
-  logic        clear_first;
 
   // Stream position
   logic [3:0]  expect_chain;
diff -ru a/rtl/ccf_regs.sv b/rtl/ccf_regs.sv
--- a/rtl/ccf_regs.sv	2026-12-25 03:14:19.161240736 +0000
+++ b/rtl/ccf_regs.sv	2026-12-25 03:14:19.322734679 +0000
@@ -42,7 +42,9 @@
   input  logic         active_bank,
   input  logic         order_error,
   input  logic         synced,
-  input  logic         primed
+  input  logic         primed,
+  input  logic         saturated,
+  input  logic [3:0]   sat_chain
 );
 
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -52,7 +54,7 @@
   localparam logic [9:0] ADDR_TAP_COMMAND = 10'h004;
   localparam logic [6:0] ADDR_STAGE = 7'h01;
 
-  localparam logic [31:0] ID_VALUE = {16'h0CCF, 8'd1, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h0CCF, 8'd2, 8'(TAPS)};
 
   typedef enum logic [2:0] {
     IDLE,
@@ -154,7 +156,7 @@
         ADDR_CONTROL:
           read_value = '0;
         ADDR_STATUS:
-          read_value = {27'd0, primed, synced, order_error, active_bank, swap_pending};
+          read_value = {20'd0, sat_chain, 2'd0, saturated, primed, synced, order_error, active_bank, swap_pending};
         ADDR_TAP_ADDR:
           read_value = {26'd0, tap_addr};
         ADDR_TAP_COMMAND:
diff -ru a/rtl/ccf_round.sv b/rtl/ccf_round.sv
--- a/rtl/ccf_round.sv	2026-12-25 03:14:19.161303073 +0000
+++ b/rtl/ccf_round.sv	2026-12-25 03:55:38.500925461 +0000
@@ -2,13 +2,20 @@
 
 module ccf_round (
   input  logic        clk,
+  input  logic        rst,
   input  logic        scan_en,
   input  logic        enable,
   input  logic [31:0] lane0_i,
   input  logic [31:0] lane0_q,
   input  logic [31:0] lane1_i,
   input  logic [31:0] lane1_q,
-  output logic [63:0] ob_wdata
+  output logic [63:0] ob_wdata,
+
+  input  logic        written,
+  input  logic        clear,
+  input  logic [3:0]  word_chain,
+  output logic        saturated,
+  output logic [3:0]  sat_chain
 );
 
   // Round at bit 10 to nearest, ties to even, then saturate to 16 bits
@@ -29,7 +36,20 @@
       return truncated + {15'd0, round_up};
   endfunction
 
-  logic write_clk;
+  // Tell whether the rounded value lies outside the 16-bit range
+  // Rounding takes 32767.5 and above out of range and brings -32768.5 up to -32768, so the two rows
+  // of value[31:9] at those edges decide beside the range check.
+  function automatic logic out_of_range(logic [31:0] value);
+    logic in_range;
+    in_range = value[31:25] == {7{value[25]}};
+    return (!in_range & (value[31:9] != 23'h7effff)) | (value[31:9] == 23'h00ffff);
+  endfunction
+
+  logic       write_clk;
+  logic [3:0] lane_saturated;
+  logic       word_saturated;
+  logic       flag_load;
+  logic       flag_clk;
 
   ccf_clock_gate u_gate (
     .clk(clk),
@@ -46,4 +66,39 @@
     ob_wdata[63:48] <= round_saturate(lane1_q);
   end
 
+  // Mark the samples that lie out of range, beside their rounding registers
+  always_ff @(posedge write_clk) begin
+    lane_saturated[0] <= out_of_range(lane0_i);
+    lane_saturated[1] <= out_of_range(lane0_q);
+    lane_saturated[2] <= out_of_range(lane1_i);
+    lane_saturated[3] <= out_of_range(lane1_q);
+  end
+
+  // Flag the word in the cycle of its output buffer write
+  assign word_saturated = written & (|lane_saturated);
+
+  // Keep the saturation flags
+  // The gate passes the edges that change them. The chain is that of the word being written, so the
+  // first block to saturate since the flags were clear is kept, and a saturation in the cycle of a
+  // clear wins.
+  assign flag_load = rst | clear | (word_saturated & ~saturated);
+
+  ccf_clock_gate u_flag_gate (
+    .clk(clk),
+    .enable(flag_load),
+    .test_enable(scan_en),
+    .gclk(flag_clk)
+  );
+
+  always_ff @(posedge flag_clk) begin
+    if (rst) begin
+      saturated <= 1'b0;
+      sat_chain <= '0;
+    end
+    else begin
+      saturated <= word_saturated;
+      sat_chain <= word_saturated ? word_chain : 4'd0;
+    end
+  end
+
 endmodule
