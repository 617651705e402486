// Top of the bilateral guided upsampling engine.
module bgu #(
  parameter int GUIDE_BINS = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // LOW-RESOLUTION PAIRS
  input  logic        pair_tvalid,
  output logic        pair_tready,
  input  logic [59:0] pair_tdata,
  input  logic        pair_tlast,      // not used, rows are counted
  input  logic        pair_tuser,

  // FULL-RESOLUTION PIXELS
  input  logic        pixel_tvalid,
  output logic        pixel_tready,
  input  logic [29:0] pixel_tdata,
  input  logic        pixel_tlast,     // not used, rows are counted
  input  logic        pixel_tuser,

  // SLICED PIXELS
  output logic        sliced_tvalid,
  input  logic        sliced_tready,
  output logic [29:0] sliced_tdata,
  output logic        sliced_tlast,
  output logic        sliced_tuser,

  // REGISTERS
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_port_rst_n;
  logic fabric_rst_n;

  bgu_reset_sync #(
    .PORT_COPY (1'b1)
  ) u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  bgu_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .test_mode  (scan_mode),
    .rst_n      (fabric_rst_n),
    .port_rst_n ()
  );

  // REGISTERS AND START HANDSHAKE
  logic        start_accept;
  logic        busy_h;
  logic        core_reset_h;
  logic        done_h;
  logic        aborted_h;
  logic [4:0]  cfg_grid_cols_h;
  logic [3:0]  cfg_grid_rows_h;
  logic [6:0]  cfg_cell_w_h;
  logic [6:0]  cfg_cell_h_h;
  logic [9:0]  cfg_fcell_w_h;
  logic [9:0]  cfg_fcell_h_h;
  logic [17:0] cfg_x_recip_h;
  logic [23:0] cfg_y_recip_h;
  logic [23:0] cfg_lambda_h;

  bgu_ahb_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_n           (fabric_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .start_accept    (start_accept),
    .busy_h          (busy_h),
    .core_reset_h    (core_reset_h),
    .done_h          (done_h),
    .aborted_h       (aborted_h),
    .cfg_grid_cols_h (cfg_grid_cols_h),
    .cfg_grid_rows_h (cfg_grid_rows_h),
    .cfg_cell_w_h    (cfg_cell_w_h),
    .cfg_cell_h_h    (cfg_cell_h_h),
    .cfg_fcell_w_h   (cfg_fcell_w_h),
    .cfg_fcell_h_h   (cfg_fcell_h_h),
    .cfg_x_recip_h   (cfg_x_recip_h),
    .cfg_y_recip_h   (cfg_y_recip_h),
    .cfg_lambda_h    (cfg_lambda_h)
  );

  logic        frame_start;
  logic        frame_active;
  logic        frame_done;
  logic [4:0]  cfg_grid_cols;
  logic [3:0]  cfg_grid_rows;
  logic [6:0]  cfg_cell_w;
  logic [6:0]  cfg_cell_h;
  logic [9:0]  cfg_fcell_w;
  logic [9:0]  cfg_fcell_h;
  logic [17:0] cfg_x_recip;
  logic [23:0] cfg_y_recip;
  logic [23:0] cfg_lambda;

  bgu_cdc u_cdc (
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .start_accept    (start_accept),
    .cfg_grid_cols_h (cfg_grid_cols_h),
    .cfg_grid_rows_h (cfg_grid_rows_h),
    .cfg_cell_w_h    (cfg_cell_w_h),
    .cfg_cell_h_h    (cfg_cell_h_h),
    .cfg_fcell_w_h   (cfg_fcell_w_h),
    .cfg_fcell_h_h   (cfg_fcell_h_h),
    .cfg_x_recip_h   (cfg_x_recip_h),
    .cfg_y_recip_h   (cfg_y_recip_h),
    .cfg_lambda_h    (cfg_lambda_h),
    .busy_h          (busy_h),
    .core_reset_h    (core_reset_h),
    .done_h          (done_h),
    .aborted_h       (aborted_h),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_active    (frame_active),
    .frame_done      (frame_done),
    .frame_start     (frame_start),
    .cfg_grid_cols   (cfg_grid_cols),
    .cfg_grid_rows   (cfg_grid_rows),
    .cfg_cell_w      (cfg_cell_w),
    .cfg_cell_h      (cfg_cell_h),
    .cfg_fcell_w     (cfg_fcell_w),
    .cfg_fcell_h     (cfg_fcell_h),
    .cfg_x_recip     (cfg_x_recip),
    .cfg_y_recip     (cfg_y_recip),
    .cfg_lambda      (cfg_lambda)
  );

  // SEQUENCER AND CLOCK GATES
  logic lowres_en;
  logic slice_en;
  logic lowres_start;
  logic slice_start;
  logic lowres_done;
  logic slice_done;
  logic lowres_gate_enable;
  logic slice_gate_enable;
  logic clk_lowres;
  logic clk_slice;

  bgu_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start),
    .lowres_done  (lowres_done),
    .slice_done   (slice_done),
    .lowres_en    (lowres_en),
    .slice_en     (slice_en),
    .lowres_start (lowres_start),
    .slice_start  (slice_start),
    .frame_active (frame_active),
    .frame_done   (frame_done)
  );

  // Both gates stay open during a core reset, so the flops behind them take their reset.
  assign lowres_gate_enable = lowres_en | ~core_rst_n;
  assign slice_gate_enable = slice_en | ~core_rst_n;

  bgu_clock_gate u_lowres_gate (
    .clk         (clk),
    .enable      (lowres_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lowres)
  );

  bgu_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_slice)
  );

  // LOW-RESOLUTION PASS
  logic [4:0]   round_phase;
  logic         store_hold;
  logic         update_valid;
  logic [3:0]   update_column;
  logic [2:0]   update_bin;
  logic [3:0]   update_row;
  logic         update_band_end;
  logic         update_frame_end;
  logic [439:0] update_increment;

  bgu_splat_front #(
    .GUIDE_BINS (GUIDE_BINS)
  ) u_splat (
    .clk              (clk_lowres),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .lowres_start     (lowres_start),
    .cfg_grid_cols    (cfg_grid_cols),
    .cfg_grid_rows    (cfg_grid_rows),
    .cfg_cell_w       (cfg_cell_w),
    .cfg_cell_h       (cfg_cell_h),
    .pair_tvalid      (pair_tvalid),
    .pair_tready      (pair_tready),
    .pair_tdata       (pair_tdata),
    .pair_tuser       (pair_tuser),
    .round_phase      (round_phase),
    .store_hold       (store_hold),
    .update_valid     (update_valid),
    .update_column    (update_column),
    .update_bin       (update_bin),
    .update_row       (update_row),
    .update_band_end  (update_band_end),
    .update_frame_end (update_frame_end),
    .update_increment (update_increment)
  );

  logic         band_valid;
  logic [3:0]   band_row;
  logic         band_last;
  logic [127:0] band_touched;
  logic         band_release;
  logic         cell_req;
  logic [6:0]   cell_addr;
  logic         cell_grant;
  logic         cell_valid;
  logic [703:0] cell_data;

  bgu_moment_store u_moments (
    .clk              (clk_lowres),
    .rst_n            (core_rst_n),
    .round_phase      (round_phase),
    .store_hold       (store_hold),
    .update_valid     (update_valid),
    .update_column    (update_column),
    .update_bin       (update_bin),
    .update_row       (update_row),
    .update_band_end  (update_band_end),
    .update_frame_end (update_frame_end),
    .update_increment (update_increment),
    .band_valid       (band_valid),
    .band_row         (band_row),
    .band_last        (band_last),
    .band_touched     (band_touched),
    .band_release     (band_release),
    .cell_req         (cell_req),
    .cell_addr        (cell_addr),
    .cell_grant       (cell_grant),
    .cell_valid       (cell_valid),
    .cell_data        (cell_data)
  );

  logic         coef_we;
  logic [10:0]  coef_waddr;
  logic [116:0] coef_wdata;

  bgu_solver #(
    .GUIDE_BINS (GUIDE_BINS)
  ) u_solver (
    .clk           (clk_lowres),
    .free_clk      (clk),
    .pass_enable   (lowres_gate_enable),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lowres_start  (lowres_start),
    .cfg_lambda    (cfg_lambda),
    .cfg_grid_cols (cfg_grid_cols),
    .band_valid    (band_valid),
    .band_row      (band_row),
    .band_last     (band_last),
    .band_touched  (band_touched),
    .band_release  (band_release),
    .cell_req      (cell_req),
    .cell_addr     (cell_addr),
    .cell_grant    (cell_grant),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .coef_we       (coef_we),
    .coef_waddr    (coef_waddr),
    .coef_wdata    (coef_wdata),
    .lowres_done   (lowres_done)
  );

  // COEFFICIENT STORE
  logic         coef_re;
  logic [10:0]  coef_raddr;
  logic [116:0] coef_rdata;

  bgu_coef_store u_coefs (
    .clk        (clk),
    .coef_we    (coef_we),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .coef_re    (coef_re),
    .coef_raddr (coef_raddr),
    .coef_rdata (coef_rdata)
  );

  // SLICE PASS
  bgu_slicer #(
    .GUIDE_BINS (GUIDE_BINS)
  ) u_slicer (
    .clk           (clk_slice),
    .free_clk      (clk),
    .pass_enable   (slice_gate_enable),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .slice_start   (slice_start),
    .cfg_grid_cols (cfg_grid_cols),
    .cfg_grid_rows (cfg_grid_rows),
    .cfg_fcell_w   (cfg_fcell_w),
    .cfg_fcell_h   (cfg_fcell_h),
    .cfg_x_recip   (cfg_x_recip),
    .cfg_y_recip   (cfg_y_recip),
    .scan_en       (scan_en),
    .pixel_tvalid  (pixel_tvalid),
    .pixel_tready  (pixel_tready),
    .pixel_tdata   (pixel_tdata),
    .pixel_tuser   (pixel_tuser),
    .sliced_tvalid (sliced_tvalid),
    .sliced_tready (sliced_tready),
    .sliced_tdata  (sliced_tdata),
    .sliced_tlast  (sliced_tlast),
    .sliced_tuser  (sliced_tuser),
    .coef_re       (coef_re),
    .coef_raddr    (coef_raddr),
    .coef_rdata    (coef_rdata),
    .slice_done    (slice_done)
  );

  // TEST
  // Scan chains are stitched into the netlist after synthesis, so the chain
  // outputs are tied low here and scan_in has no load in the RTL.
  assign scan_out = 8'd0;

endmodule
