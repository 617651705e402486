// AHB-Lite slave for the control, status and configuration registers.
module bgu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,  // bus reset, released on hclk
  input  logic        rst_n,    // synchronized fabric reset

  // AHB-LITE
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

  // START HANDSHAKE
  output logic        start_accept,
  input  logic        busy_h,
  input  logic        core_reset_h,
  input  logic        done_h,
  input  logic        aborted_h,

  // CONFIGURATION
  output logic [4:0]  cfg_grid_cols_h,
  output logic [3:0]  cfg_grid_rows_h,
  output logic [6:0]  cfg_cell_w_h,
  output logic [6:0]  cfg_cell_h_h,
  output logic [9:0]  cfg_fcell_w_h,
  output logic [9:0]  cfg_fcell_h_h,
  output logic [17:0] cfg_x_recip_h,
  output logic [23:0] cfg_y_recip_h,
  output logic [23:0] cfg_lambda_h
);

  // REGISTER MAP
  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_STATUS     = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0]  WORD_GRID       = 10'h008;
  localparam logic [9:0]  WORD_CELL       = 10'h009;
  localparam logic [9:0]  WORD_FCELL      = 10'h00A;
  localparam logic [9:0]  WORD_X_RECIP    = 10'h00B;
  localparam logic [9:0]  WORD_Y_RECIP    = 10'h00C;
  localparam logic [9:0]  WORD_LAMBDA     = 10'h00D;
  localparam logic [31:0] ID_VALUE        = 32'h4247_5501;

  logic        phase_valid;     // a transfer to this slave is in its data phase
  logic [9:0]  phase_word;
  logic        phase_write;
  logic        phase_size_ok;
  logic        phase_start;     // the data phase completes an accepted START
  logic        hreadyout_q;
  logic        hresp_q;
  logic        status_valid;

  logic        done_status;
  logic        aborted_status;
  logic        done_enable;
  logic        aborted_enable;

  // ADDRESS PHASE
  logic [9:0]  address_word;
  logic        address_transfer;
  logic        address_checked;
  logic        address_plain_config;
  logic        address_refused;

  assign address_word     = haddr[11:2];
  assign address_transfer = hsel & htrans[1];

  // Writes whose data decides the response take one wait state for the check.
  assign address_checked = hwrite & ((address_word == WORD_CTRL)
                                   | (address_word == WORD_GRID)
                                   | (address_word == WORD_CELL)
                                   | (address_word == WORD_FCELL));

  assign address_plain_config = (address_word == WORD_X_RECIP)
                             | (address_word == WORD_Y_RECIP)
                             | (address_word == WORD_LAMBDA);

  // DATA PHASE
  logic        phase_end;
  logic        phase_waiting;
  logic        phase_error_first;
  logic        ready_to_decide;
  logic        busy_now;
  logic        commit;
  logic        phase_config;
  logic        phase_refused;
  logic        grid_in_range;
  logic        cell_in_range;
  logic        fcell_in_range;

  assign phase_end         = phase_valid & hreadyout_q & hready;
  assign phase_waiting     = phase_valid & ~hreadyout_q & ~hresp_q;
  assign phase_error_first = ~hreadyout_q & hresp_q;
  assign commit            = phase_end & phase_write & ~hresp_q;
  assign start_accept      = phase_end & phase_start & ~hresp_q;

  // The crossing synchronizers show the core's real state one edge after the
  // internal reset ends, so no response is decided before then.
  assign ready_to_decide = rst_n & status_valid;

  // A START completing in this cycle already counts as busy.
  assign busy_now = busy_h | start_accept;

  assign address_refused = (hsize != 3'd2) | (hwrite & address_plain_config & busy_now);

  assign phase_config = (phase_word == WORD_GRID)
                      | (phase_word == WORD_CELL)
                      | (phase_word == WORD_FCELL)
                      | (phase_word == WORD_X_RECIP)
                      | (phase_word == WORD_Y_RECIP)
                      | (phase_word == WORD_LAMBDA);

  // FIELD RANGES
  assign grid_in_range = (hwdata[4:0] != 5'd0)
                       & (hwdata[4:0] <= 5'd16)
                       & (hwdata[11:8] != 4'd0)
                       & (hwdata[11:8] <= 4'd9);

  assign cell_in_range = (hwdata[6:0] != 7'd0)
                       & (hwdata[6:0] <= 7'd64)
                       & (hwdata[22:16] != 7'd0)
                       & (hwdata[22:16] <= 7'd64);

  assign fcell_in_range = (hwdata[9:0] >= 10'd48)
                        & (hwdata[25:16] != 10'd0);

  always_comb begin
    phase_refused = ~phase_size_ok;
    if (phase_write) begin
      if (phase_config & busy_now) begin
        phase_refused = 1'b1;
      end
      if ((phase_word == WORD_GRID) & ~grid_in_range) begin
        phase_refused = 1'b1;
      end
      if ((phase_word == WORD_CELL) & ~cell_in_range) begin
        phase_refused = 1'b1;
      end
      if ((phase_word == WORD_FCELL) & ~fcell_in_range) begin
        phase_refused = 1'b1;
      end
      if ((phase_word == WORD_CTRL) & hwdata[0] & (busy_now | core_reset_h)) begin
        phase_refused = 1'b1;
      end
    end
  end

  // RESPONSE
  // These flops take the raw bus reset, so a transfer in the first cycle after
  // hresetn rises is registered and then waits for the internal reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid   <= 1'b0;
      phase_word    <= 10'd0;
      phase_write   <= 1'b0;
      phase_size_ok <= 1'b0;
      phase_start   <= 1'b0;
      hreadyout_q   <= 1'b1;
      hresp_q       <= 1'b0;
    end else if (phase_error_first) begin
      hreadyout_q <= 1'b1;
    end else if (phase_waiting) begin
      if (ready_to_decide) begin
        hreadyout_q <= ~phase_refused;
        hresp_q     <= phase_refused;
        phase_start <= phase_write & (phase_word == WORD_CTRL) & hwdata[0] & ~phase_refused;
      end
    end else if (hready) begin
      phase_valid   <= address_transfer;
      phase_word    <= address_word;
      phase_write   <= hwrite;
      phase_size_ok <= (hsize == 3'd2);
      phase_start   <= 1'b0;
      if (!address_transfer) begin
        hreadyout_q <= 1'b1;
        hresp_q     <= 1'b0;
      end else if (!ready_to_decide | (address_checked & ~address_refused)) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b0;
      end else begin
        hreadyout_q <= ~address_refused;
        hresp_q     <= address_refused;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= 1'b1;
    end
  end

  // REGISTER WRITES
  logic        commit_irq_status;
  logic        commit_irq_enable;
  logic        commit_grid;
  logic        commit_cell;
  logic        commit_fcell;
  logic        commit_x_recip;
  logic        commit_y_recip;
  logic        commit_lambda;

  assign commit_irq_status = commit & (phase_word == WORD_IRQ_STATUS);
  assign commit_irq_enable = commit & (phase_word == WORD_IRQ_ENABLE);
  assign commit_grid       = commit & (phase_word == WORD_GRID);
  assign commit_cell       = commit & (phase_word == WORD_CELL);
  assign commit_fcell      = commit & (phase_word == WORD_FCELL);
  assign commit_x_recip    = commit & (phase_word == WORD_X_RECIP);
  assign commit_y_recip    = commit & (phase_word == WORD_Y_RECIP);
  assign commit_lambda     = commit & (phase_word == WORD_LAMBDA);

  // Next values feed both the registers and the read data, so a read in the
  // transfer after a write returns the new value.
  logic        done_status_next;
  logic        aborted_status_next;
  logic        done_enable_next;
  logic        aborted_enable_next;
  logic [4:0]  grid_cols_next;
  logic [3:0]  grid_rows_next;
  logic [6:0]  cell_w_next;
  logic [6:0]  cell_h_next;
  logic [9:0]  fcell_w_next;
  logic [9:0]  fcell_h_next;
  logic [17:0] x_recip_next;
  logic [23:0] y_recip_next;
  logic [23:0] lambda_next;

  // An event in the cycle of a write-1-to-clear keeps its bit set.
  assign done_status_next    = done_h | (done_status & ~(commit_irq_status & hwdata[0]));
  assign aborted_status_next = aborted_h | (aborted_status & ~(commit_irq_status & hwdata[1]));

  assign done_enable_next    = commit_irq_enable ? hwdata[0] : done_enable;
  assign aborted_enable_next = commit_irq_enable ? hwdata[1] : aborted_enable;
  assign grid_cols_next      = commit_grid ? hwdata[4:0] : cfg_grid_cols_h;
  assign grid_rows_next      = commit_grid ? hwdata[11:8] : cfg_grid_rows_h;
  assign cell_w_next         = commit_cell ? hwdata[6:0] : cfg_cell_w_h;
  assign cell_h_next         = commit_cell ? hwdata[22:16] : cfg_cell_h_h;
  assign fcell_w_next        = commit_fcell ? hwdata[9:0] : cfg_fcell_w_h;
  assign fcell_h_next        = commit_fcell ? hwdata[25:16] : cfg_fcell_h_h;
  assign x_recip_next        = commit_x_recip ? hwdata[17:0] : cfg_x_recip_h;
  assign y_recip_next        = commit_y_recip ? hwdata[23:0] : cfg_y_recip_h;
  assign lambda_next         = commit_lambda ? hwdata[23:0] : cfg_lambda_h;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      done_status    <= 1'b0;
      aborted_status <= 1'b0;
      done_enable    <= 1'b0;
      aborted_enable <= 1'b0;
    end else begin
      done_status    <= done_status_next;
      aborted_status <= aborted_status_next;
      done_enable    <= done_enable_next;
      aborted_enable <= aborted_enable_next;
    end
  end

  // The configuration resets one cycle after the rest, so that a fabric reset
  // just after a START cannot change it while the core is still capturing it.
  logic config_rst_n;

  always_ff @(posedge hclk) begin
    config_rst_n <= rst_n;
  end

  always_ff @(posedge hclk) begin
    if (!config_rst_n) begin
      cfg_grid_cols_h <= 5'd16;
      cfg_grid_rows_h <= 4'd9;
      cfg_cell_w_h    <= 7'd60;
      cfg_cell_h_h    <= 7'd60;
      cfg_fcell_w_h   <= 10'd240;
      cfg_fcell_h_h   <= 10'd240;
      cfg_x_recip_h   <= 18'd34953;
      cfg_y_recip_h   <= 24'd34953;
      cfg_lambda_h    <= 24'd4096;
    end else begin
      cfg_grid_cols_h <= grid_cols_next;
      cfg_grid_rows_h <= grid_rows_next;
      cfg_cell_w_h    <= cell_w_next;
      cfg_cell_h_h    <= cell_h_next;
      cfg_fcell_w_h   <= fcell_w_next;
      cfg_fcell_h_h   <= fcell_h_next;
      cfg_x_recip_h   <= x_recip_next;
      cfg_y_recip_h   <= y_recip_next;
      cfg_lambda_h    <= lambda_next;
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (done_status & done_enable) | (aborted_status & aborted_enable);
    end
  end

  // READ DATA
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_load;

  assign read_word = phase_waiting ? phase_word : address_word;

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_STATUS: begin
        read_value[0] = busy_now;
        read_value[1] = core_reset_h;
      end
      WORD_IRQ_STATUS: begin
        read_value[0] = done_status_next;
        read_value[1] = aborted_status_next;
      end
      WORD_IRQ_ENABLE: begin
        read_value[0] = done_enable_next;
        read_value[1] = aborted_enable_next;
      end
      WORD_GRID: begin
        read_value[4:0]  = grid_cols_next;
        read_value[11:8] = grid_rows_next;
      end
      WORD_CELL: begin
        read_value[6:0]   = cell_w_next;
        read_value[22:16] = cell_h_next;
      end
      WORD_FCELL: begin
        read_value[9:0]   = fcell_w_next;
        read_value[25:16] = fcell_h_next;
      end
      WORD_X_RECIP: begin
        read_value[17:0] = x_recip_next;
      end
      WORD_Y_RECIP: begin
        read_value[23:0] = y_recip_next;
      end
      WORD_LAMBDA: begin
        read_value[23:0] = lambda_next;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_comb begin
    if (phase_waiting) begin
      read_load = ready_to_decide & ~phase_write & ~phase_refused;
    end else begin
      read_load = ~phase_error_first & hready & address_transfer & ~hwrite & ready_to_decide & ~address_refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (read_load) begin
      hrdata <= read_value;
    end
  end

endmodule
