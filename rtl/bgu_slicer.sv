// Slicer: applies the coefficient grid to the full-resolution stream at one pixel per clock.
module bgu_slicer #(
  parameter int GUIDE_BINS = 8
) (
  input  logic          clk,
  input  logic          free_clk,     // core clock ahead of the pass gate
  input  logic          pass_enable,  // enable of the pass gate
  input  logic          rst_n,
  input  logic          port_rst_n,   // copy of rst_n for the port gates
  input  logic          slice_start,
  input  logic [4:0]    cfg_grid_cols,
  input  logic [3:0]    cfg_grid_rows,
  input  logic [9:0]    cfg_fcell_w,
  input  logic [9:0]    cfg_fcell_h,
  input  logic [17:0]   cfg_x_recip,
  input  logic [23:0]   cfg_y_recip,
  input  logic          scan_en,

  // PIXELS
  input  logic          pixel_tvalid,
  output logic          pixel_tready,
  input  logic [29:0]   pixel_tdata,
  input  logic          pixel_tuser,

  // SLICED PIXELS
  output logic          sliced_tvalid,
  input  logic          sliced_tready,
  output logic [29:0]   sliced_tdata,
  output logic          sliced_tlast,
  output logic          sliced_tuser,

  // COEFFICIENT STORE
  output logic          coef_re,
  output logic [10:0]   coef_raddr,
  input  logic [116:0]  coef_rdata,

  output logic          slice_done
);

  localparam int WORDS_PER_CELL = (4 * GUIDE_BINS + 2) / 3;
  localparam int HOLD_LIMIT = 20;
  localparam int PRODUCT_BITS = 25;
  localparam logic [PRODUCT_BITS-1:0] PRODUCT_TOP = '1;

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    FIRST_LOAD,
    FIRST_SHIFT,
    SECOND_SHIFT,
    SECOND_LOAD,
    RUN,
    DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    BEFORE,     // ahead of the first grid centre
    INSIDE,
    BEYOND      // past the last grid centre
  } region_t;

  // Side-band flags carried along the pipeline.
  localparam int VALID = 0;
  localparam int FIRST = 1;
  localparam int ROW_END = 2;
  localparam int FRAME_END = 3;

  phase_t                        phase;
  phase_t                        phase_next;
  logic                          loader_idle;
  logic                          load_start;
  logic                          column_shift;

  logic [3:0]                    last_column;
  logic [3:0]                    last_row;
  logic [9:0]                    last_pixel;
  logic [9:0]                    second_last_pixel;
  logic [9:0]                    last_line;
  logic signed [11:0]            x_origin;
  logic signed [11:0]            x_period;
  logic signed [11:0]            y_origin;
  logic signed [11:0]            y_period;

  logic                          ready;
  logic                          input_valid;
  logic [29:0]                   input_data;
  logic                          input_user;
  logic                          counted;
  logic                          started;
  logic [9:0]                    cell_pixel;
  logic [3:0]                    cell_column;
  logic [9:0]                    cell_line;
  logic [3:0]                    cell_row;
  logic                          row_end;
  logic                          frame_end;
  logic                          frame_second_last;
  logic                          final_offer;

  region_t                       x_region;
  logic signed [11:0]            x_distance;
  logic [PRODUCT_BITS-1:0]       x_product;
  logic [3:0]                    x_column;
  logic                          x_cross;
  logic signed [11:0]            x_step;
  logic                          x_wrap;
  logic [PRODUCT_BITS-1:0]       x_restart;
  logic [PRODUCT_BITS:0]         x_advance;
  logic [PRODUCT_BITS:0]         x_rounding;
  logic [8:0]                    x_fraction;
  logic [8:0]                    x_position;

  logic [29:0]                   pixel_s0;
  logic [8:0]                    position_s0;
  logic                          shift_s0;
  logic                          shift_s1;
  logic [3:0]                    tag_s0;
  logic [11:1][3:0]              tag_delay;
  logic [8:1][29:0]              pixel_delay;
  logic [3:1][8:0]               position_delay;

  logic [3:0]                    load_column;
  region_t                       y_region;
  logic signed [11:0]            y_distance;
  logic [PRODUCT_BITS-1:0]       y_product;
  logic [3:0]                    y_row;
  logic signed [11:0]            y_step;
  logic                          y_wrap;
  logic [PRODUCT_BITS-1:0]       y_restart;
  logic [PRODUCT_BITS:0]         y_advance;
  logic [PRODUCT_BITS:0]         y_rounding;
  logic [8:0]                    y_fraction;
  logic [8:0]                    y_position;
  logic [3:0]                    bottom_row;
  logic [10:0]                   top_cell;
  logic [10:0]                   bottom_cell;

  logic                          load_active;
  logic                          load_bottom;
  logic [3:0]                    load_word;
  logic [10:0]                   top_base;
  logic [10:0]                   bottom_base;
  logic [8:0]                    load_weight;
  logic                          read_bottom;
  logic                          load_busy;

  logic [2:0][3:0][2:0]          guide_bin;
  logic [5:0]                    guide_weight;
  logic [2:0][3:0][12:0]         left_base;
  logic [2:0][3:0][13:0]         left_step;
  logic [2:0][3:0][12:0]         right_base;
  logic [2:0][3:0][13:0]         right_step;
  logic [2:0][3:0][12:0]         model;
  logic [29:0]                   result;

  logic                          head_valid;
  logic [32:0]                   head_data;
  logic                          head_frame_end;
  logic                          taken;
  logic                          taken_late;
  logic [4:0]                    held;
  logic [4:0]                    held_with_new;
  logic [4:0]                    held_now;
  logic [4:0]                    held_bound;
  logic                          done;

  // CONFIGURATION
  assign last_column = 4'(cfg_grid_cols - 5'd1);
  assign last_row = cfg_grid_rows - 4'd1;
  assign last_pixel = cfg_fcell_w - 10'd1;
  assign second_last_pixel = cfg_fcell_w - 10'd2;
  assign last_line = cfg_fcell_h - 10'd1;
  assign x_origin = 12'sd1 - signed'({2'b00, cfg_fcell_w});
  assign x_period = signed'({1'b0, cfg_fcell_w, 1'b0});
  assign y_origin = 12'sd1 - signed'({2'b00, cfg_fcell_h});
  assign y_period = signed'({1'b0, cfg_fcell_h, 1'b0});

  // FRAME SEQUENCE
  // Before the first pixel, column 0 of row 0 is loaded and shifted into both
  // the right and the left set, and the next set is filled with the second
  // column of the load order. Each later shift frees the next set, so it also
  // starts the load of the following column.
  assign loader_idle = !load_active & !coef_re & !load_busy;

  always_comb begin
    phase_next = phase;
    case (phase)
      PRIME: phase_next = FIRST_LOAD;
      FIRST_LOAD: begin
        if (loader_idle) begin
          phase_next = FIRST_SHIFT;
        end
      end
      FIRST_SHIFT: phase_next = SECOND_SHIFT;
      SECOND_SHIFT: phase_next = SECOND_LOAD;
      SECOND_LOAD: begin
        if (loader_idle) begin
          phase_next = RUN;
        end
      end
      RUN: begin
        if (counted & frame_end) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (done) begin
          phase_next = IDLE;
        end
      end
      default: phase_next = IDLE;
    endcase
    if (slice_start) begin
      phase_next = PRIME;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  assign load_start = (phase == PRIME) | (phase == SECOND_SHIFT) | shift_s1;
  assign column_shift = (phase == FIRST_SHIFT) | (phase == SECOND_SHIFT) | shift_s1;

  // PIXEL INPUT
  // The port drives the input register alone, because pixel_* arrive late in
  // the cycle. The discard, the counters and the held count all work from the
  // registered copy one cycle later.
  assign pixel_tready = ready & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pixel_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      input_data <= pixel_tdata;
      input_user <= pixel_tuser;
    end
  end

  assign counted = input_valid & (started | input_user);

  // PIXEL COUNTERS
  // The counters give the position of the pixel in the input register, or of
  // the next pixel when that register holds none.
  assign row_end = (cell_pixel == last_pixel) & (cell_column == last_column);
  assign frame_end = row_end & (cell_line == last_line) & (cell_row == last_row);
  assign frame_second_last = (cell_pixel == second_last_pixel) & (cell_column == last_column) &
                             (cell_line == last_line) & (cell_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      cell_pixel <= '0;
      cell_column <= '0;
      cell_line <= '0;
      cell_row <= '0;
    end else if (slice_start) begin
      started <= 1'b0;
      cell_pixel <= '0;
      cell_column <= '0;
      cell_line <= '0;
      cell_row <= '0;
    end else if (counted) begin
      started <= 1'b1;
      if (cell_pixel != last_pixel) begin
        cell_pixel <= cell_pixel + 10'd1;
      end else begin
        cell_pixel <= '0;
        if (cell_column != last_column) begin
          cell_column <= cell_column + 4'd1;
        end else begin
          cell_column <= '0;
          if (cell_line != last_line) begin
            cell_line <= cell_line + 10'd1;
          end else begin
            cell_line <= '0;
            cell_row <= cell_row + 4'd1;
          end
        end
      end
    end
  end

  // COLUMN POSITION
  // x_distance is 2x + 1 - FW, kept modulo 2FW between the outer centres,
  // and x_product is x_distance * X_RECIP. The product only grows within a
  // cell and any value from 2^24 up gives a position of 256, so it saturates
  // at 25 bits without changing a result. Pixels ahead of the first centre
  // take the right set alone (position 256), because the left set still
  // holds the last column of the row before.
  assign x_step = x_distance + 12'sd2;
  assign x_wrap = x_step >= x_period;
  assign x_restart = x_step[0] ? PRODUCT_BITS'(cfg_x_recip) : '0;
  assign x_advance = {1'b0, x_product} + (PRODUCT_BITS + 1)'({cfg_x_recip, 1'b0});
  assign x_rounding = {1'b0, x_product} + (PRODUCT_BITS + 1)'(32768);
  assign x_fraction = (x_rounding[PRODUCT_BITS:16] > 256) ? 9'd256 : x_rounding[24:16];

  always_comb begin
    case (x_region)
      BEFORE: x_position = 9'd256;
      INSIDE: x_position = x_fraction;
      default: x_position = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slice_start || (counted && row_end)) begin
      x_region <= BEFORE;
      x_distance <= x_origin;
      x_product <= '0;
      x_column <= '0;
      x_cross <= 1'b0;
    end else if (counted) begin
      x_cross <= 1'b0;
      if (x_region == BEFORE) begin
        x_distance <= x_step;
        if (x_step >= 0) begin
          if (last_column == 4'd0) begin
            x_region <= BEYOND;
          end else begin
            x_region <= INSIDE;
          end
          x_product <= x_restart;
          x_cross <= 1'b1;
        end
      end else if (x_region == INSIDE) begin
        if (x_wrap) begin
          x_distance <= x_step - x_period;
          x_product <= x_restart;
          x_column <= x_column + 4'd1;
          x_cross <= 1'b1;
          if (x_column + 4'd1 == last_column) begin
            x_region <= BEYOND;
          end
        end else begin
          x_distance <= x_step;
          x_product <= x_advance[PRODUCT_BITS] ? PRODUCT_TOP : x_advance[PRODUCT_BITS-1:0];
        end
      end
    end
  end

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (counted) begin
      pixel_s0 <= input_data;
      position_s0 <= x_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_s0 <= '0;
      shift_s0 <= 1'b0;
    end else begin
      tag_s0[VALID] <= counted;
      tag_s0[FIRST] <= counted & !started;
      tag_s0[ROW_END] <= counted & row_end;
      tag_s0[FRAME_END] <= counted & frame_end;
      shift_s0 <= counted & x_cross;
    end
  end

  // SIDE-BAND DELAYS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_delay <= '0;
      shift_s1 <= 1'b0;
    end else begin
      tag_delay[1] <= tag_s0;
      tag_delay[11:2] <= tag_delay[10:1];
      shift_s1 <= shift_s0;
    end
  end

  always_ff @(posedge clk) begin
    pixel_delay[1] <= pixel_s0;
    pixel_delay[8:2] <= pixel_delay[7:1];
    position_delay[1] <= position_s0;
    position_delay[3:2] <= position_delay[2:1];
  end

  // ROW POSITION OF THE LOADS
  // Loads run ahead of the pixels in raster order of rows and columns, so the
  // y position here is that of the row being loaded. Past the last row it
  // stays clamped, and the extra loads at the end of a frame are harmless.
  assign y_step = y_distance + 12'sd2;
  assign y_wrap = y_step >= y_period;
  assign y_restart = y_step[0] ? PRODUCT_BITS'(cfg_y_recip) : '0;
  assign y_advance = {1'b0, y_product} + (PRODUCT_BITS + 1)'({cfg_y_recip, 1'b0});
  assign y_rounding = {1'b0, y_product} + (PRODUCT_BITS + 1)'(32768);
  assign y_fraction = (y_rounding[PRODUCT_BITS:16] > 256) ? 9'd256 : y_rounding[24:16];
  assign y_position = (y_region == INSIDE) ? y_fraction : 9'd0;
  assign bottom_row = (y_region == INSIDE) ? y_row + 4'd1 : y_row;
  assign top_cell = 11'({y_row, load_column}) * 11'(WORDS_PER_CELL);
  assign bottom_cell = 11'({bottom_row, load_column}) * 11'(WORDS_PER_CELL);

  always_ff @(posedge clk) begin
    if (!rst_n || slice_start) begin
      load_column <= '0;
      y_distance <= y_origin;
      y_product <= '0;
      y_row <= '0;
      if (y_origin < 0) begin
        y_region <= BEFORE;
      end else if (last_row == 4'd0) begin
        y_region <= BEYOND;
      end else begin
        y_region <= INSIDE;
      end
    end else if (load_start) begin
      if (load_column != last_column) begin
        load_column <= load_column + 4'd1;
      end else begin
        load_column <= '0;
        if (y_region == BEFORE) begin
          y_distance <= y_step;
          if (y_step >= 0) begin
            if (last_row == 4'd0) begin
              y_region <= BEYOND;
            end else begin
              y_region <= INSIDE;
            end
            y_product <= y_restart;
          end
        end else if (y_region == INSIDE) begin
          if (y_wrap) begin
            y_distance <= y_step - y_period;
            y_product <= y_restart;
            y_row <= y_row + 4'd1;
            if (y_row + 4'd1 == last_row) begin
              y_region <= BEYOND;
            end
          end else begin
            y_distance <= y_step;
            y_product <= y_advance[PRODUCT_BITS] ? PRODUCT_TOP : y_advance[PRODUCT_BITS-1:0];
          end
        end
      end
    end
  end

  // COEFFICIENT READS
  // A load reads the top and bottom grid rows word by word, from the highest
  // word of the cell down, into the next set.
  always_ff @(posedge clk) begin
    if (load_start) begin
      top_base <= top_cell;
      bottom_base <= bottom_cell;
      load_weight <= y_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_bottom <= 1'b0;
      load_word <= '0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_bottom <= 1'b0;
      load_word <= 4'(WORDS_PER_CELL - 1);
    end else if (load_active) begin
      load_bottom <= !load_bottom;
      if (load_bottom) begin
        load_word <= load_word - 4'd1;
        if (load_word == 4'd0) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_re <= 1'b0;
      coef_raddr <= '0;
      read_bottom <= 1'b0;
    end else begin
      coef_re <= load_active;
      read_bottom <= load_bottom;
      if (load_active) begin
        coef_raddr <= (load_bottom ? bottom_base : top_base) + 11'(load_word);
      end
    end
  end

  // DATAPATH
  bgu_slice_guide #(
    .GUIDE_BINS (GUIDE_BINS)
  ) u_guide (
    .clk    (clk),
    .load   (counted),
    .pixel  (input_data),
    .bin    (guide_bin),
    .weight (guide_weight)
  );

  bgu_slice_columns #(
    .GUIDE_BINS (GUIDE_BINS)
  ) u_columns (
    .clk         (clk),
    .free_clk    (free_clk),
    .pass_enable (pass_enable),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (coef_re),
    .read_bottom (read_bottom),
    .load_weight (load_weight),
    .coef_rdata  (coef_rdata),
    .load_busy   (load_busy),
    .shift       (column_shift),
    .bin         (guide_bin),
    .left_base   (left_base),
    .left_step   (left_step),
    .right_base  (right_base),
    .right_step  (right_step)
  );

  bgu_slice_interp u_interp (
    .clk           (clk),
    .left_base     (left_base),
    .left_step     (left_step),
    .right_base    (right_base),
    .right_step    (right_step),
    .weight        (guide_weight),
    .position      (position_delay[3]),
    .model         (model)
  );

  bgu_slice_apply u_apply (
    .clk    (clk),
    .model  (model),
    .pixel  (pixel_delay[8]),
    .result (result)
  );

  bgu_out_fifo #(
    .DEPTH (HOLD_LIMIT),
    .WIDTH (33)
  ) u_out_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (tag_delay[11][VALID]),
    .write_data  ({tag_delay[11][FRAME_END], tag_delay[11][ROW_END], tag_delay[11][FIRST], result}),
    .read_ready  (sliced_tready),
    .read_valid  (head_valid),
    .read_data   (head_data),
    .read_taken  (taken)
  );

  assign sliced_tvalid = head_valid & port_rst_n;
  assign sliced_tdata = head_data[29:0];
  assign sliced_tuser = head_data[30];
  assign sliced_tlast = head_data[31];
  assign head_frame_end = head_data[32];

  // HELD PIXELS AND READY
  // Neither port reaches ready. held lags by one cycle, and held_now adds the
  // pixel in the input register and removes the one taken at the east port
  // in the cycle before. A pixel offered while ready is high is counted as
  // accepted, so held_bound never falls short of the pixels held in the next
  // cycle.
  assign held_with_new = held + 5'(counted);
  assign held_now = taken_late ? held_with_new - 5'd1 : held_with_new;
  assign held_bound = held_now + 5'(ready);

  // The last pixel of the frame may have been accepted whenever it was
  // offered, so ready drops for a cycle and rises again if it was not.
  assign final_offer = ready & started & (counted ? frame_second_last : frame_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_late <= 1'b0;
      held <= '0;
      ready <= 1'b0;
    end else begin
      taken_late <= taken;
      held <= held_now;
      ready <= (phase_next == RUN) & !final_offer & (held_bound <= 5'(HOLD_LIMIT - 1));
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= taken & head_frame_end;
    end
  end

  assign slice_done = done;

endmodule
