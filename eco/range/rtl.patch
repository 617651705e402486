diff -ru a/rtl/bgu.sv b/rtl/bgu.sv
--- a/rtl/bgu.sv
+++ b/rtl/bgu.sv
@@ -87,6 +87,8 @@
   logic [17:0] cfg_x_recip_h;
   logic [23:0] cfg_y_recip_h;
   logic [23:0] cfg_lambda_h;
+  logic [9:0]  cfg_range_low_h;
+  logic [9:0]  cfg_range_high_h;
 
   bgu_ahb_regs u_regs (
     .hclk            (hclk),
@@ -116,7 +118,9 @@
     .cfg_fcell_h_h   (cfg_fcell_h_h),
     .cfg_x_recip_h   (cfg_x_recip_h),
     .cfg_y_recip_h   (cfg_y_recip_h),
-    .cfg_lambda_h    (cfg_lambda_h)
+    .cfg_lambda_h    (cfg_lambda_h),
+    .cfg_range_low_h  (cfg_range_low_h),
+    .cfg_range_high_h (cfg_range_high_h)
   );
 
   logic        frame_start;
@@ -131,6 +135,8 @@
   logic [17:0] cfg_x_recip;
   logic [23:0] cfg_y_recip;
   logic [23:0] cfg_lambda;
+  logic [9:0]  cfg_range_low;
+  logic [9:0]  cfg_range_high;
 
   bgu_cdc u_cdc (
     .hclk            (hclk),
@@ -145,6 +151,8 @@
     .cfg_x_recip_h   (cfg_x_recip_h),
     .cfg_y_recip_h   (cfg_y_recip_h),
     .cfg_lambda_h    (cfg_lambda_h),
+    .cfg_range_low_h  (cfg_range_low_h),
+    .cfg_range_high_h (cfg_range_high_h),
     .busy_h          (busy_h),
     .core_reset_h    (core_reset_h),
     .done_h          (done_h),
@@ -162,7 +170,9 @@
     .cfg_fcell_h     (cfg_fcell_h),
     .cfg_x_recip     (cfg_x_recip),
     .cfg_y_recip     (cfg_y_recip),
-    .cfg_lambda      (cfg_lambda)
+    .cfg_lambda      (cfg_lambda),
+    .cfg_range_low   (cfg_range_low),
+    .cfg_range_high  (cfg_range_high)
   );
 
   // SEQUENCER AND CLOCK GATES
@@ -343,6 +353,8 @@
     .cfg_fcell_h   (cfg_fcell_h),
     .cfg_x_recip   (cfg_x_recip),
     .cfg_y_recip   (cfg_y_recip),
+    .cfg_range_low  (cfg_range_low),
+    .cfg_range_high (cfg_range_high),
     .scan_en       (scan_en),
     .pixel_tvalid  (pixel_tvalid),
     .pixel_tready  (pixel_tready),
diff -ru a/rtl/bgu_ahb_regs.sv b/rtl/bgu_ahb_regs.sv
--- a/rtl/bgu_ahb_regs.sv
+++ b/rtl/bgu_ahb_regs.sv
@@ -33,7 +33,9 @@
   output logic [9:0]  cfg_fcell_h_h,
   output logic [17:0] cfg_x_recip_h,
   output logic [23:0] cfg_y_recip_h,
-  output logic [23:0] cfg_lambda_h
+  output logic [23:0] cfg_lambda_h,
+  output logic [9:0]  cfg_range_low_h,
+  output logic [9:0]  cfg_range_high_h
 );
 
   // REGISTER MAP
@@ -48,7 +50,8 @@
   localparam logic [9:0]  WORD_X_RECIP    = 10'h00B;
   localparam logic [9:0]  WORD_Y_RECIP    = 10'h00C;
   localparam logic [9:0]  WORD_LAMBDA     = 10'h00D;
-  localparam logic [31:0] ID_VALUE        = 32'h4247_5501;
+  localparam logic [9:0]  WORD_RANGE      = 10'h00E;
+  localparam logic [31:0] ID_VALUE        = 32'h4247_5502;
 
   logic        phase_valid;     // a transfer to this slave is in its data phase
   logic [9:0]  phase_word;
@@ -78,7 +81,8 @@
   assign address_checked = hwrite & ((address_word == WORD_CTRL)
                                    | (address_word == WORD_GRID)
                                    | (address_word == WORD_CELL)
-                                   | (address_word == WORD_FCELL));
+                                   | (address_word == WORD_FCELL)
+                                   | (address_word == WORD_RANGE));
 
   assign address_plain_config = (address_word == WORD_X_RECIP)
                              | (address_word == WORD_Y_RECIP)
@@ -96,6 +100,7 @@
   logic        grid_in_range;
   logic        cell_in_range;
   logic        fcell_in_range;
+  logic        range_ordered;
 
   assign phase_end         = phase_valid & hreadyout_q & hready;
   assign phase_waiting     = phase_valid & ~hreadyout_q & ~hresp_q;
@@ -117,7 +122,8 @@
                       | (phase_word == WORD_FCELL)
                       | (phase_word == WORD_X_RECIP)
                       | (phase_word == WORD_Y_RECIP)
-                      | (phase_word == WORD_LAMBDA);
+                      | (phase_word == WORD_LAMBDA)
+                      | (phase_word == WORD_RANGE);
 
   // FIELD RANGES
   assign grid_in_range = (hwdata[4:0] != 5'd0)
@@ -133,6 +139,8 @@
   assign fcell_in_range = (hwdata[9:0] >= 10'd48)
                         & (hwdata[25:16] != 10'd0);
 
+  assign range_ordered = hwdata[9:0] <= hwdata[25:16];
+
   always_comb begin
     phase_refused = ~phase_size_ok;
     if (phase_write) begin
@@ -148,6 +156,9 @@
       if ((phase_word == WORD_FCELL) & ~fcell_in_range) begin
         phase_refused = 1'b1;
       end
+      if ((phase_word == WORD_RANGE) & ~range_ordered) begin
+        phase_refused = 1'b1;
+      end
       if ((phase_word == WORD_CTRL) & hwdata[0] & (busy_now | core_reset_h)) begin
         phase_refused = 1'b1;
       end
@@ -213,6 +224,7 @@
   logic        commit_x_recip;
   logic        commit_y_recip;
   logic        commit_lambda;
+  logic        commit_range;
 
   assign commit_irq_status = commit & (phase_word == WORD_IRQ_STATUS);
   assign commit_irq_enable = commit & (phase_word == WORD_IRQ_ENABLE);
@@ -222,6 +234,7 @@
   assign commit_x_recip    = commit & (phase_word == WORD_X_RECIP);
   assign commit_y_recip    = commit & (phase_word == WORD_Y_RECIP);
   assign commit_lambda     = commit & (phase_word == WORD_LAMBDA);
+  assign commit_range      = commit & (phase_word == WORD_RANGE);
 
   // Next values feed both the registers and the read data, so a read in the
   // transfer after a write returns the new value.
@@ -238,6 +251,8 @@
   logic [17:0] x_recip_next;
   logic [23:0] y_recip_next;
   logic [23:0] lambda_next;
+  logic [9:0]  range_low_next;
+  logic [9:0]  range_high_next;
 
   // An event in the cycle of a write-1-to-clear keeps its bit set.
   assign done_status_next    = done_h | (done_status & ~(commit_irq_status & hwdata[0]));
@@ -254,6 +269,8 @@
   assign x_recip_next        = commit_x_recip ? hwdata[17:0] : cfg_x_recip_h;
   assign y_recip_next        = commit_y_recip ? hwdata[23:0] : cfg_y_recip_h;
   assign lambda_next         = commit_lambda ? hwdata[23:0] : cfg_lambda_h;
+  assign range_low_next      = commit_range ? hwdata[9:0] : cfg_range_low_h;
+  assign range_high_next     = commit_range ? hwdata[25:16] : cfg_range_high_h;
 
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
@@ -288,6 +305,8 @@
       cfg_x_recip_h   <= 18'd34953;
       cfg_y_recip_h   <= 24'd34953;
       cfg_lambda_h    <= 24'd4096;
+      cfg_range_low_h  <= 10'd0;
+      cfg_range_high_h <= 10'd1023;
     end else begin
       cfg_grid_cols_h <= grid_cols_next;
       cfg_grid_rows_h <= grid_rows_next;
@@ -298,6 +317,8 @@
       cfg_x_recip_h   <= x_recip_next;
       cfg_y_recip_h   <= y_recip_next;
       cfg_lambda_h    <= lambda_next;
+      cfg_range_low_h  <= range_low_next;
+      cfg_range_high_h <= range_high_next;
     end
   end
 
@@ -356,6 +377,10 @@
       WORD_LAMBDA: begin
         read_value[23:0] = lambda_next;
       end
+      WORD_RANGE: begin
+        read_value[9:0]   = range_low_next;
+        read_value[25:16] = range_high_next;
+      end
       default: begin
         read_value = 32'd0;
       end
diff -ru a/rtl/bgu_cdc.sv b/rtl/bgu_cdc.sv
--- a/rtl/bgu_cdc.sv
+++ b/rtl/bgu_cdc.sv
@@ -13,6 +13,8 @@
   input  logic [17:0] cfg_x_recip_h,
   input  logic [23:0] cfg_y_recip_h,
   input  logic [23:0] cfg_lambda_h,
+  input  logic [9:0]  cfg_range_low_h,
+  input  logic [9:0]  cfg_range_high_h,
   output logic        busy_h,
   output logic        core_reset_h,
   output logic        done_h,
@@ -32,7 +34,9 @@
   output logic [9:0]  cfg_fcell_h,
   output logic [17:0] cfg_x_recip,
   output logic [23:0] cfg_y_recip,
-  output logic [23:0] cfg_lambda
+  output logic [23:0] cfg_lambda,
+  output logic [9:0]  cfg_range_low,
+  output logic [9:0]  cfg_range_high
 );
 
   logic request;          // hclk
@@ -142,6 +146,8 @@
       cfg_x_recip   <= 18'd34953;
       cfg_y_recip   <= 24'd34953;
       cfg_lambda    <= 24'd4096;
+      cfg_range_low  <= 10'd0;
+      cfg_range_high <= 10'd1023;
     end else if (request_rise) begin
       cfg_grid_cols <= cfg_grid_cols_h;
       cfg_grid_rows <= cfg_grid_rows_h;
@@ -152,6 +158,8 @@
       cfg_x_recip   <= cfg_x_recip_h;
       cfg_y_recip   <= cfg_y_recip_h;
       cfg_lambda    <= cfg_lambda_h;
+      cfg_range_low  <= cfg_range_low_h;
+      cfg_range_high <= cfg_range_high_h;
     end
   end
 
diff -ru a/rtl/bgu_slice_apply.sv b/rtl/bgu_slice_apply.sv
--- a/rtl/bgu_slice_apply.sv
+++ b/rtl/bgu_slice_apply.sv
@@ -3,6 +3,8 @@
   input  logic                   clk,
   input  logic [2:0][3:0][12:0]  model,     // [channel][gain_r, gain_g, gain_b, offset]
   input  logic [29:0]            pixel,     // {b, g, r}
+  input  logic [9:0]             range_low,
+  input  logic [9:0]             range_high,
   output logic [29:0]            result     // {b, g, r}
 );
 
@@ -38,6 +40,11 @@
     logic signed [23:0] pair_second;
     logic signed [12:0] pair_offset;
     logic signed [24:0] sum;
+    logic        [9:0]  clamped;
+    logic        [9:0]  clamped_delay;
+    logic               below_range;
+    logic               above_range;
+    logic        [9:0]  raised;
 
     assign gain_red = model[c][0];
     assign gain_green = model[c][1];
@@ -68,9 +75,22 @@
     end
 
     // CLAMP
-    // The clamp follows the sum register without a register of its own and
-    // feeds the output FIFO. Bits 24 to 10 of the sum are the rounded value.
-    assign result[10 * c +: 10] = sum[24] ? 10'd0 : (sum[23:20] != 4'd0) ? 10'd1023 : sum[19:10];
+    // Bits 24 to 10 of the sum are the rounded value.
+    assign clamped = sum[24] ? 10'd0 : (sum[23:20] != 4'd0) ? 10'd1023 : sum[19:10];
+
+    // OUTPUT RANGE
+    // The comparisons with the range are registered with the clamped value,
+    // and the selects after the register feed the output FIFO. The value is
+    // raised to the low bound first, so a range whose low bound lies above
+    // its high bound gives the high bound.
+    always_ff @(posedge clk) begin
+      clamped_delay <= clamped;
+      below_range <= clamped < range_low;
+      above_range <= (clamped > range_high) | (range_low > range_high);
+    end
+
+    assign raised = below_range ? range_low : clamped_delay;
+    assign result[10 * c +: 10] = above_range ? range_high : raised;
   end
 
 endmodule
diff -ru a/rtl/bgu_slicer.sv b/rtl/bgu_slicer.sv
--- a/rtl/bgu_slicer.sv
+++ b/rtl/bgu_slicer.sv
@@ -14,6 +14,8 @@
   input  logic [9:0]    cfg_fcell_h,
   input  logic [17:0]   cfg_x_recip,
   input  logic [23:0]   cfg_y_recip,
+  input  logic [9:0]    cfg_range_low,
+  input  logic [9:0]    cfg_range_high,
   input  logic          scan_en,
 
   // PIXELS
@@ -114,7 +116,7 @@
   logic                          shift_s0;
   logic                          shift_s1;
   logic [3:0]                    tag_s0;
-  logic [11:1][3:0]              tag_delay;
+  logic [12:1][3:0]              tag_delay;
   logic [8:1][29:0]              pixel_delay;
   logic [3:1][8:0]               position_delay;
 
@@ -377,7 +379,7 @@
       shift_s1 <= 1'b0;
     end else begin
       tag_delay[1] <= tag_s0;
-      tag_delay[11:2] <= tag_delay[10:1];
+      tag_delay[12:2] <= tag_delay[11:1];
       shift_s1 <= shift_s0;
     end
   end
@@ -538,10 +540,12 @@
   );
 
   bgu_slice_apply u_apply (
-    .clk    (clk),
-    .model  (model),
-    .pixel  (pixel_delay[8]),
-    .result (result)
+    .clk        (clk),
+    .model      (model),
+    .pixel      (pixel_delay[8]),
+    .range_low  (cfg_range_low),
+    .range_high (cfg_range_high),
+    .result     (result)
   );
 
   bgu_out_fifo #(
@@ -550,8 +554,8 @@
   ) u_out_fifo (
     .clk         (clk),
     .rst_n       (rst_n),
-    .write_valid (tag_delay[11][VALID]),
-    .write_data  ({tag_delay[11][FRAME_END], tag_delay[11][ROW_END], tag_delay[11][FIRST], result}),
+    .write_valid (tag_delay[12][VALID]),
+    .write_data  ({tag_delay[12][FRAME_END], tag_delay[12][ROW_END], tag_delay[12][FIRST], result}),
     .read_ready  (sliced_tready),
     .read_valid  (head_valid),
     .read_data   (head_data),
