diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "bgu",
   "files": [
-    "rtl/bgu_sync.sv",
-    "rtl/bgu_reset_sync.sv",
-    "rtl/bgu_clock_gate.sv",
-    "rtl/bgu_sram_moment.sv",
-    "rtl/bgu_sram_coef.sv",
-    "rtl/bgu_ahb_regs.sv",
-    "rtl/bgu_cdc.sv",
-    "rtl/bgu_ctrl.sv",
-    "rtl/bgu_splat_front.sv",
-    "rtl/bgu_moment_slice.sv",
-    "rtl/bgu_moment_store.sv",
-    "rtl/bgu_recip.sv",
-    "rtl/bgu_solver.sv",
-    "rtl/bgu_coef_store.sv",
-    "rtl/bgu_slice_guide.sv",
-    "rtl/bgu_slice_columns.sv",
-    "rtl/bgu_slice_interp.sv",
-    "rtl/bgu_slice_apply.sv",
-    "rtl/bgu_out_fifo.sv",
-    "rtl/bgu_slicer.sv",
-    "rtl/bgu.sv"
+    "build/range/source/rtl/bgu_sync.sv",
+    "build/range/source/rtl/bgu_reset_sync.sv",
+    "build/range/source/rtl/bgu_clock_gate.sv",
+    "build/range/source/rtl/bgu_sram_moment.sv",
+    "build/range/source/rtl/bgu_sram_coef.sv",
+    "build/range/source/rtl/bgu_ahb_regs.sv",
+    "build/range/source/rtl/bgu_cdc.sv",
+    "build/range/source/rtl/bgu_ctrl.sv",
+    "build/range/source/rtl/bgu_splat_front.sv",
+    "build/range/source/rtl/bgu_moment_slice.sv",
+    "build/range/source/rtl/bgu_moment_store.sv",
+    "build/range/source/rtl/bgu_recip.sv",
+    "build/range/source/rtl/bgu_solver.sv",
+    "build/range/source/rtl/bgu_coef_store.sv",
+    "build/range/source/rtl/bgu_slice_guide.sv",
+    "build/range/source/rtl/bgu_slice_columns.sv",
+    "build/range/source/rtl/bgu_slice_interp.sv",
+    "build/range/source/rtl/bgu_slice_apply.sv",
+    "build/range/source/rtl/bgu_out_fifo.sv",
+    "build/range/source/rtl/bgu_slicer.sv",
+    "build/range/source/rtl/bgu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,9 +32,9 @@
   "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
   "bench": {
     "top": "bgu_tb",
-    "files": ["tb/bgu_tb.sv"],
+    "files": ["build/range/source/tb/bgu_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/range/source/tests/cases"],
     "seconds": 20,
     "plusargs": [
       "+test=flat",
@@ -52,7 +52,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/bgu_model.py",
+  "model": "build/range/source/model/bgu_model.py",
   "macros": ["fakeram_256x128", "fakeram7_2048x39"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/bgu_func.sdc"]},
diff -u a/tb/bgu_tb.sv b/tb/bgu_tb.sv
--- a/tb/bgu_tb.sv
+++ b/tb/bgu_tb.sv
@@ -14,8 +14,9 @@
   localparam logic [11:0] ADDR_X_RECIP = 12'h02C;
   localparam logic [11:0] ADDR_Y_RECIP = 12'h030;
   localparam logic [11:0] ADDR_LAMBDA = 12'h034;
+  localparam logic [11:0] ADDR_RANGE = 12'h038;
 
-  localparam logic [31:0] ID_VALUE = 32'h4247_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4247_5502;
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] CORE_RESET = 32'h2;
   localparam logic [31:0] DONE = 32'h1;
@@ -27,6 +28,7 @@
   localparam logic [31:0] FCELL_RESET = 32'h00F0_00F0;
   localparam logic [31:0] RECIP_RESET = 32'd34953;
   localparam logic [31:0] LAMBDA_RESET = 32'd4096;
+  localparam logic [31:0] RANGE_RESET = 32'h03FF_0000;      // LOW 0, HIGH 1023
 
   localparam logic [31:0] GRID_MASK = 32'h0000_0F1F;
   localparam logic [31:0] CELL_MASK = 32'h007F_007F;
@@ -34,6 +36,8 @@
   localparam logic [31:0] RECIP_MASK = 32'h0003_FFFF;
   localparam logic [31:0] Y_RECIP_MASK = 32'h00FF_FFFF;     // FH down to 1 needs 2^23
   localparam logic [31:0] LAMBDA_MASK = 32'h00FF_FFFF;
+  localparam logic [31:0] RANGE_MASK = 32'h03FF_03FF;
+  localparam logic [31:0] NEIGHBOUR_DATA = 32'h0001_03FF;   // LOW 1023 above HIGH 1, and a valid FCELL
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -240,6 +244,8 @@
   int pair_row = 0;
   int pixels_total = 0;
   int pixel_row = 0;
+  logic [31:0] case_range = RANGE_RESET;
+  logic [31:0] range_register = RANGE_RESET;   // RANGE as the block should hold it
 
   function automatic bit length_wrong(input string file, input int words, input int limit, input bit last_missing,
                                       input bit beyond_present);
@@ -250,14 +256,17 @@
 
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/range/source/tests/cases/", case_name, "/"};
     foreach (reg_words[i]) reg_words[i] = '1;
     foreach (pair_mem[i]) pair_mem[i] = '1;
     foreach (pixel_mem[i]) pixel_mem[i] = '1;
     foreach (sliced_mem[i]) sliced_mem[i] = '1;
 
+    // RANGE is an optional seventh word. A case without it slices at the reset range.
     $readmemh({folder, "regs.hex"}, reg_words);
-    if (length_wrong({folder, "regs.hex"}, 6, 8, reg_words[5][63], !reg_words[6][63])) return;
+    if (length_wrong({folder, "regs.hex"}, 6, 8, reg_words[5][63], 1'b0)) return;
+    if (length_wrong({folder, "regs.hex"}, 7, 8, 1'b0, !reg_words[7][63])) return;
+    case_range = reg_words[6][63] ? RANGE_RESET : reg_words[6][31:0];
     grid_cols = int'(reg_words[0][4:0]);
     grid_rows = int'(reg_words[0][11:8]);
     cell_w = int'(reg_words[1][6:0]);
@@ -285,6 +294,7 @@
 
     $display("case %s: %0d x %0d cells of %0d x %0d pairs and %0d x %0d pixels, %0d pairs, %0d pixels",
              case_name, grid_cols, grid_rows, cell_w, cell_h, fcell_w, fcell_h, pairs_total, pixels_total);
+    $display("case %s: output range %0d to %0d", case_name, case_range[9:0], case_range[25:16]);
   endtask
 
   // SOURCE AND SINK SETTINGS
@@ -573,7 +583,7 @@
     if (!op_select[index]) return (op_trans[index] == NONSEQ) ? other_waits : 0;
     if (op_write[index] && op_size[index] == WORD
         && (op_addr[index] == ADDR_CTRL || op_addr[index] == ADDR_GRID || op_addr[index] == ADDR_CELL
-            || op_addr[index] == ADDR_FCELL))
+            || op_addr[index] == ADDR_FCELL || op_addr[index] == ADDR_RANGE))
       return 1;
     return 0;
   endfunction
@@ -805,6 +815,7 @@
 
   // RESETS
   task automatic reset_both();
+    range_register = RANGE_RESET;
     #0.1;
     rst_n = 1'b0;
     hresetn = 1'b0;
@@ -878,6 +889,13 @@
           write_read(ADDR_X_RECIP, reg_words[3][31:0], 1'b0, reg_words[3][31:0] & RECIP_MASK, "X_RECIP");
           write_read(ADDR_Y_RECIP, reg_words[4][31:0], 1'b0, reg_words[4][31:0] & Y_RECIP_MASK, "Y_RECIP");
           write_read(ADDR_LAMBDA, reg_words[5][31:0], 1'b0, reg_words[5][31:0] & LAMBDA_MASK, "LAMBDA");
+
+          // RANGE is written only when the case needs another value, so a run of
+          // cases at the reset range never touches it.
+          if (case_range != range_register) begin
+            write_read(ADDR_RANGE, case_range, 1'b0, case_range & RANGE_MASK, "RANGE");
+            range_register = case_range;
+          end
         end
 
         // A wrong reciprocal goes in first and the right one in the transfer just ahead
@@ -955,16 +973,35 @@
     access(1'b0, ADDR_X_RECIP, 32'h0, 1'b0, RECIP_RESET);
     access(1'b0, ADDR_Y_RECIP, 32'h0, 1'b0, RECIP_RESET);
     access(1'b0, ADDR_LAMBDA, 32'h0, 1'b0, LAMBDA_RESET);
+    access(1'b0, ADDR_RANGE, 32'h0, 1'b0, RANGE_RESET);
+  endfunction
+
+  // Words one address bit away from RANGE include FCELL and Y_RECIP.
+  function automatic logic [11:0] range_neighbour(input int bit_index);
+    return ADDR_RANGE ^ (12'd4 << bit_index);
+  endfunction
+
+  function automatic logic [31:0] neighbour_read(input logic [11:0] addr, input logic [31:0] data);
+    case (addr)
+      ADDR_FCELL: return data & FCELL_MASK;
+      ADDR_Y_RECIP: return data & Y_RECIP_MASK;
+      default: return 32'h0;
+    endcase
   endfunction
 
   function automatic void register_checks();
+    logic [9:0] low;
+    logic [9:0] high;
+    logic [31:0] range_value;
+    range_value = 32'h0005_0005;
+
     // reset values and unmapped reads
     reset_value_reads();
     access(1'b0, ADDR_STATUS, 32'h0, 1'b0, 32'h0);
     access(1'b0, ADDR_IRQ_ENABLE, 32'h0, 1'b0, 32'h0);
     access(1'b0, 12'h014, 32'h0, 1'b0, 32'h0);
     access(1'b0, 12'h01C, 32'h0, 1'b0, 32'h0);
-    access(1'b0, 12'h038, 32'h0, 1'b0, 32'h0);
+    access(1'b0, 12'h03C, 32'h0, 1'b0, 32'h0);
     access(1'b0, 12'hFFC, 32'h0, 1'b0, 32'h0);
 
     // field limits and unlisted bits
@@ -1002,6 +1039,33 @@
     access(1'b1, ADDR_FCELL, 32'h0010_002F, 1'b1, 32'h0010_0100);
     access(1'b1, ADDR_FCELL, 32'h0000_0100, 1'b1, 32'h0010_0100);
 
+    // RANGE with unlisted bits, and bounds in and out of order
+    access(1'b1, ADDR_RANGE, 32'hFFFF_FFFF, 1'b0, 32'h03FF_03FF);
+    access(1'b1, ADDR_RANGE, 32'hFC00_FC00, 1'b0, 32'h0000_0000);
+    access(1'b1, ADDR_RANGE, 32'h0155_02AA, 1'b1, 32'h0000_0000);
+    access(1'b1, ADDR_RANGE, 32'h02AA_0155, 1'b0, 32'h02AA_0155);
+    access(1'b1, ADDR_RANGE, 32'h0155_02AA, 1'b1, 32'h02AA_0155);
+    access(1'b1, ADDR_RANGE, 32'h0000_03FF, 1'b1, 32'h02AA_0155);
+    access(1'b1, ADDR_RANGE, 32'hFC05_0005, 1'b0, 32'h0005_0005);
+    access(1'b1, ADDR_RANGE, 32'h0004_FC05, 1'b1, 32'h0005_0005);
+
+    // LOW one above HIGH is refused and LOW equal to HIGH taken, carrying into each bit
+    for (int bit_index = 0; bit_index < 10; bit_index++) begin
+      high = (10'd1 << bit_index) - 10'd1;
+      low = 10'd1 << bit_index;
+      access(1'b1, ADDR_RANGE, {6'h0, high, 6'h0, low}, 1'b1, range_value);
+      range_value = {6'h0, low, 6'h0, low};
+      access(1'b1, ADDR_RANGE, range_value, 1'b0, range_value);
+    end
+    access(1'b1, ADDR_RANGE, RANGE_RESET, 1'b0, RANGE_RESET);
+
+    // Neighbours of RANGE take LOW above HIGH without a RANGE check and leave RANGE alone.
+    for (int bit_index = 0; bit_index < 10; bit_index++) begin
+      access(1'b1, range_neighbour(bit_index), NEIGHBOUR_DATA, 1'b0,
+             neighbour_read(range_neighbour(bit_index), NEIGHBOUR_DATA));
+    end
+    access(1'b0, ADDR_RANGE, 32'h0, 1'b0, RANGE_RESET);
+
     // read-only and unmapped writes
     access(1'b1, ADDR_ID, 32'h0000_0000, 1'b0, ID_VALUE);
     access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, 32'h0);
@@ -1017,6 +1081,7 @@
     access(1'b1, ADDR_X_RECIP, 32'h0000_0001, 1'b1, reg_words[3][31:0] & RECIP_MASK);
     access(1'b1, ADDR_Y_RECIP, 32'h0000_0001, 1'b1, reg_words[4][31:0] & Y_RECIP_MASK);
     access(1'b1, ADDR_LAMBDA, 32'h0000_0001, 1'b1, reg_words[5][31:0] & LAMBDA_MASK);
+    access(1'b1, ADDR_RANGE, 32'h0200_0100, 1'b1, range_register & RANGE_MASK);
     access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0000, 1'b0, 32'h0000_0000);
   endfunction
 
@@ -1126,12 +1191,18 @@
 
   // Two of the random runs go on with a solver case. Its large cells and its LAMBDA
   // reach normalization shifts and regularization bounds that the random cases leave out.
+  // Both then slice their random case again at two output ranges, which between them
+  // set and clear every bit of LOW and of HIGH except bits 7 to 9 of HIGH.
   // The white run goes on with reciprocals above their nominal values, which clamp both
   // positions, and then with a frame of a single pixel row.
   function automatic string next_case(input string name);
     case (name)
       "random_a": return "weights";
+      "weights": return "range_a";
+      "range_a": return "range_a_top";
       "random_b": return "heavy";
+      "heavy": return "range_b";
+      "range_b": return "range_b_top";
       "white": return "oversize";
       "oversize": return "one_row";
       default: return "";
@@ -1224,12 +1295,16 @@
     end
     ahb_write(ADDR_CTRL, START, 1'b1, "START during the core reset");
     poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "core reset in the low-resolution pass");
+    ahb_expect(ADDR_RANGE, range_register, "RANGE after the core reset");
     ahb_expect(ADDR_IRQ_STATUS, ABORTED, "IRQ_STATUS after the core reset");
     if (irq !== 1'b1) fail("irq low with ABORTED set and enabled");
     ahb_write(ADDR_IRQ_STATUS, ABORTED, 1'b0, "clear ABORTED");
     expect_irq_follows(1'b1, 1'b0, "clear ABORTED");
 
-    // pairs are offered throughout and none may be taken before the next START
+    // Pairs are offered throughout and none may be taken before the next START.
+    // The core reset returned the core's copy of RANGE to 0 and 1023, which no port
+    // shows, because every START captures RANGE again. This frame must therefore
+    // slice at the range that hclk kept.
     repeat (64) @(posedge clk);
     queue_pairs();
     frame_step(STEP_START);
@@ -1294,6 +1369,14 @@
     test_core_reset_slice();
   endtask
 
+  // A range case runs over the fabric reset and its random case after it.
+  function automatic string reset_next_case(input string name);
+    case (name)
+      "range_dark": return "random_a";
+      default: return name;
+    endcase
+  endfunction
+
   // hresetn alone in the low-resolution pass: the core finishes the frame unseen.
   task automatic test_fabric_reset();
     logic [31:0] data;
@@ -1336,9 +1419,11 @@
                      RELEASE_WAITS));
 
     // registers are back at reset while the core goes on
+    range_register = RANGE_RESET;
     reset_value_reads();
     access(1'b0, ADDR_STATUS, 32'h0, 1'b0, BUSY);
     access(1'b1, ADDR_GRID, reg_words[0][31:0], 1'b1, GRID_RESET);
+    access(1'b1, ADDR_RANGE, case_range, 1'b1, RANGE_RESET);
     access(1'b1, ADDR_CTRL, START, 1'b1, 32'h0);
     run_accesses("after hresetn with the core running");
 
@@ -1355,7 +1440,11 @@
     if (irq !== 1'b0) fail("irq high after the frame across the fabric reset");
     frame_state = FRAME_IDLE;
 
-    run_frame("frame after the fabric reset");
+    // The frame across the reset sliced at the range captured before it. The next
+    // one leaves RANGE at its reset value and must slice at 0 to 1023.
+    case_name = reset_next_case(case_name);
+    load_case();
+    run_frame({"frame after the fabric reset, case ", case_name});
   endtask
 
   task automatic test_registers();
@@ -1453,6 +1542,20 @@
     op_read_word(ADDR_ID, ID_VALUE);
     ahb_run("refused read after hresetn", 1'b1, 1'b1);
 
+    // A transfer just after hresetn waits and is then decided like a checked write, so
+    // the neighbours of RANGE are written there too.
+    for (int bit_index = 0; bit_index < 10; bit_index++) begin
+      @(posedge hclk);
+      #(AHB_DRIVE_NS);
+      hresetn = 1'b0;
+      repeat (RELEASE_EDGES) @(posedge hclk);
+      #(AHB_DRIVE_NS);
+      hresetn = 1'b1;
+      op_write_word(range_neighbour(bit_index), NEIGHBOUR_DATA);
+      op_read_word(ADDR_RANGE, RANGE_RESET);
+      ahb_run($sformatf("write to 0x%03h after hresetn", range_neighbour(bit_index)), 1'b1, 1'b1);
+    end
+
     // In scan_mode the resets bypass their synchronizers. With scan_en low the block
     // must still reset, show a core reset in STATUS and keep its registers.
     scan_mode = 1'b1;
@@ -1477,6 +1580,7 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       case (test_name)
         "flat", "workload", "shortband": case_name = test_name;
+        "core_reset", "fabric_reset": case_name = "range_dark";
         default: case_name = "random_a";
       endcase
     end
