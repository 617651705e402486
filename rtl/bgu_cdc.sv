// Four-phase start handshake and configuration capture between hclk and clk.
module bgu_cdc (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        start_accept,
  input  logic [4:0]  cfg_grid_cols_h,
  input  logic [3:0]  cfg_grid_rows_h,
  input  logic [6:0]  cfg_cell_w_h,
  input  logic [6:0]  cfg_cell_h_h,
  input  logic [9:0]  cfg_fcell_w_h,
  input  logic [9:0]  cfg_fcell_h_h,
  input  logic [17:0] cfg_x_recip_h,
  input  logic [23:0] cfg_y_recip_h,
  input  logic [23:0] cfg_lambda_h,
  output logic        busy_h,
  output logic        core_reset_h,
  output logic        done_h,
  output logic        aborted_h,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_active,
  input  logic        frame_done,
  output logic        frame_start,
  output logic [4:0]  cfg_grid_cols,
  output logic [3:0]  cfg_grid_rows,
  output logic [6:0]  cfg_cell_w,
  output logic [6:0]  cfg_cell_h,
  output logic [9:0]  cfg_fcell_w,
  output logic [9:0]  cfg_fcell_h,
  output logic [17:0] cfg_x_recip,
  output logic [23:0] cfg_y_recip,
  output logic [23:0] cfg_lambda
);

  logic request;          // hclk
  logic release_wait;     // hclk, request dropped, acknowledge still seen
  logic acknowledge;      // clk
  logic acknowledge_h;
  logic frame_active_h;
  logic core_rst_n_h;
  logic request_seen;
  logic request_last;
  logic request_rise;

  // CROSSINGS INTO HCLK
  // All three reset to the cautious state, so after a fabric reset the block
  // reads busy and the core reads in reset until the real levels arrive.
  bgu_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (acknowledge),
    .q     (acknowledge_h)
  );

  bgu_sync #(.RESET_VALUE(1'b1)) u_active_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (frame_active),
    .q     (frame_active_h)
  );

  // The core reset travels active low, so a reset value of 0 reads as in reset.
  bgu_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (rst_n),
    .q     (core_rst_n_h)
  );

  assign core_reset_h = ~core_rst_n_h;

  // FABRIC HANDSHAKE
  // The frame is reported done only when the acknowledge has fallen again,
  // so DONE and the fall of BUSY are seen in the same cycle.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request      <= 1'b0;
      release_wait <= 1'b0;
      done_h       <= 1'b0;
      aborted_h    <= 1'b0;
    end else begin
      if (start_accept) begin
        request <= 1'b1;
      end else if (acknowledge_h | core_reset_h) begin
        request <= 1'b0;
      end

      if (request & acknowledge_h) begin
        release_wait <= 1'b1;
      end else if (~acknowledge_h) begin
        release_wait <= 1'b0;
      end

      done_h    <= release_wait & ~acknowledge_h;
      aborted_h <= request & ~acknowledge_h & core_reset_h;
    end
  end

  // A core in reset runs no frame, whatever its synchronized active level still shows.
  assign busy_h = request | release_wait | acknowledge_h | (frame_active_h & ~core_reset_h);

  // CROSSING INTO CLK
  // The request synchronizer and its edge flop reset to 1, so a request that
  // was already high during a core reset never reads as a new start.
  bgu_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign request_rise = request_seen & ~request_last;

  // CORE HANDSHAKE
  // The acknowledge answers only a request that is still high, so a frame
  // that outlived a fabric reset raises none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      frame_start  <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_last <= request_seen;
      frame_start  <= request_rise;
      acknowledge  <= request_seen & (frame_done | acknowledge);
    end
  end

  // CONFIGURATION CAPTURE
  // Qualified crossing: the fabric holds these fields static while the request is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_grid_cols <= 5'd16;
      cfg_grid_rows <= 4'd9;
      cfg_cell_w    <= 7'd60;
      cfg_cell_h    <= 7'd60;
      cfg_fcell_w   <= 10'd240;
      cfg_fcell_h   <= 10'd240;
      cfg_x_recip   <= 18'd34953;
      cfg_y_recip   <= 24'd34953;
      cfg_lambda    <= 24'd4096;
    end else if (request_rise) begin
      cfg_grid_cols <= cfg_grid_cols_h;
      cfg_grid_rows <= cfg_grid_rows_h;
      cfg_cell_w    <= cfg_cell_w_h;
      cfg_cell_h    <= cfg_cell_h_h;
      cfg_fcell_w   <= cfg_fcell_w_h;
      cfg_fcell_h   <= cfg_fcell_h_h;
      cfg_x_recip   <= cfg_x_recip_h;
      cfg_y_recip   <= cfg_y_recip_h;
      cfg_lambda    <= cfg_lambda_h;
    end
  end

endmodule
