diff -ru a/rtl/carrier_seq.sv b/rtl/carrier_seq.sv
--- a/rtl/carrier_seq.sv
+++ b/rtl/carrier_seq.sv
@@ -119,7 +119,9 @@
     issue = 1'b0;
     skip = 1'b0;
     if (state == WAIT && estimate_ready) begin
-      skip = reserved;
+      // A reserved carrier is skipped only once every LLR in flight has been
+      // sent, so that its marker follows the carrier ahead of it on the port.
+      skip = reserved && credit == 9'd0;
       issue = !reserved && carrier_gap_ok && credit_ok;
     end else if (state == RUN) begin
       issue = credit_ok && (step != 5'd0 || (period_ok && symbol_gap_ok));
@@ -219,7 +221,8 @@
         gap_count <= gap_count + 4'd1;
       end
 
-      credit <= credit + (issue ? 9'(step_llrs) : 9'd0) - (word_sent ? 9'd8 : 9'd0);
+      // the marker of a skipped carrier is sent as one word
+      credit <= credit + (issue ? 9'(step_llrs) : 9'd0) + (skip ? 9'd8 : 9'd0) - (word_sent ? 9'd8 : 9'd0);
     end
   end
 
diff -ru a/rtl/demod_core.sv b/rtl/demod_core.sv
--- a/rtl/demod_core.sv
+++ b/rtl/demod_core.sv
@@ -556,6 +556,7 @@
     .rst_n(core_rst_n),
     .test_en(scan_enable),
     .port_clear(port_clear),
+    .marker(status_reserved),
     .lane_llr(lane_llr),
     .lane_llr_count(lane_llr_count),
     .lane_llr_last(lane_llr_last),
diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] INSTR_SCAN_MODE = 4'b1000;
   localparam logic [3:0] INSTR_MBIST = 4'b1001;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1cd3d001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2cd3d001;
   localparam int INPUT_CELLS = 26;
   localparam int OUTPUT_CELLS = 36;
   localparam int BOUNDARY_CELLS = INPUT_CELLS + OUTPUT_CELLS;
diff -ru a/rtl/llr_tx.sv b/rtl/llr_tx.sv
--- a/rtl/llr_tx.sv
+++ b/rtl/llr_tx.sv
@@ -7,6 +7,7 @@
   input  logic               rst_n,
   input  logic               test_en,
   input  logic               port_clear,
+  input  logic               marker,
 
   input  logic [LANES*24-1:0] lane_llr,
   input  logic [LANES*3-1:0] lane_llr_count,
@@ -188,6 +189,13 @@
   end
 
   // output registers
+  // A marker leaves only while the FIFO is empty, because its carrier is
+  // skipped only with no credit in use, and never once a core-side reset has
+  // begun, so that the reset cannot cut it short.
+  logic marker_send;
+
+  assign marker_send = marker && !port_clear;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       llr_data <= 32'd0;
@@ -199,8 +207,8 @@
       llr_last <= pop_last;
     end else begin
       llr_data <= 32'd0;
-      llr_valid <= 1'b0;
-      llr_last <= 1'b0;
+      llr_valid <= marker_send;
+      llr_last <= marker_send;
     end
   end
 
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -29,7 +29,7 @@
   localparam logic [6:0] ADDR_LOOP = 7'h04;
   localparam logic [6:0] ADDR_SLOTS = 7'h05;
   localparam logic [6:0] ADDR_BIST = 7'h06;
-  localparam logic [15:0] ID_VALUE = 16'hcd01;
+  localparam logic [15:0] ID_VALUE = 16'hcd02;
   localparam int FRAME_BITS = 24;
   localparam int HEADER_BITS = 8;
 
