// Fixed-point LDL-transpose solver from finished moment bands to coefficient words.
module bgu_solver #(
  parameter int GUIDE_BINS = 8
) (
  input  logic         clk,
  input  logic         free_clk,      // core clock ahead of the pass gate
  input  logic         pass_enable,   // enable of the pass gate
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lowres_start,
  input  logic [23:0]  cfg_lambda,
  input  logic [4:0]   cfg_grid_cols,
  input  logic         band_valid,
  input  logic [3:0]   band_row,
  input  logic         band_last,
  input  logic [127:0] band_touched,
  output logic         band_release,
  output logic         cell_req,
  output logic [6:0]   cell_addr,
  input  logic         cell_grant,
  input  logic         cell_valid,
  input  logic [703:0] cell_data,
  output logic         coef_we,
  output logic [10:0]  coef_waddr,
  output logic [116:0] coef_wdata,
  output logic         lowres_done
);

  localparam int WORDS_PER_CELL = (4 * GUIDE_BINS + 2) / 3;
  localparam logic [10:0] BAND_WORDS = 11'(16 * WORDS_PER_CELL);

  // INDEX HELPERS
  // Moment of x[row] * x[col] in the symmetric part of the cell.
  function automatic logic [4:0] moment_index(input logic [1:0] row, input logic [1:0] col);
    logic [1:0] low;
    logic [1:0] high;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    case (low)
      2'd0: return 5'(high);
      2'd1: return 5'd3 + 5'(high);
      2'd2: return 5'd5 + 5'(high);
      default: return 5'd9;
    endcase
  endfunction

  // Moment of x[row] * y[channel], later NB, then Z.
  function automatic logic [4:0] rhs_index(input logic [1:0] row, input logic [1:0] channel);
    return 5'd10 + 5'd3 * 5'(row) + 5'(channel);
  endfunction

  // Y, then X, of one channel and row.
  function automatic logic [4:0] solution_index(input logic [1:0] row, input logic [1:0] channel);
    return 5'd3 * 5'(row) + 5'(channel);
  endfunction

  // Factor entry Lf[row][col] below the diagonal.
  function automatic logic [4:0] factor_index(input logic [1:0] row, input logic [1:0] col);
    case (col)
      2'd0: return 5'(row) - 5'd1;
      2'd1: return 5'(row) + 5'd1;
      default: return 5'd5;
    endcase
  endfunction

  function automatic logic is_diagonal(input logic [4:0] slot);
    return slot == 5'd0 || slot == 5'd4 || slot == 5'd7 || slot == 5'd9 ||
           slot == 5'd10 || slot == 5'd14 || slot == 5'd18;
  endfunction

  function automatic logic [12:0] prior_coefficient(input logic [1:0] index, input int channel);
    return (32'(index) == channel) ? 13'd1024 : 13'd0;
  endfunction

  // CONTROL CLEAR
  // The frame start clears the solver as a reset does, so a frame that was
  // cut short leaves nothing behind.
  logic clear;

  assign clear = !rst_n || lowres_start;

  // BAND SEQUENCE
  typedef enum logic [2:0] {
    BAND_IDLE,
    BAND_PRIOR,
    BAND_READ,
    BAND_LOAD,
    BAND_SOLVE,
    BAND_FINISH,
    BAND_HOLD
  } band_state_t;

  band_state_t band_state;
  logic [3:0]  column;
  logic [2:0]  bin;
  logic [1:0]  prior_step;
  logic        hold_done;
  logic        last_bin;
  logic        last_column;
  logic [3:0]  next_column;
  logic [2:0]  next_bin;
  logic        next_touched;
  logic        solve_done;
  logic        cell_finish;

  assign last_bin = bin == 3'(GUIDE_BINS - 1);
  assign last_column = {1'b0, column} == cfg_grid_cols - 5'd1;
  assign next_column = last_bin ? column + 4'd1 : column;
  assign next_bin = last_bin ? 3'd0 : bin + 3'd1;
  assign next_touched = band_touched[{next_column, next_bin}];
  assign cell_finish = (band_state == BAND_PRIOR && prior_step == 2'd3) || (band_state == BAND_SOLVE && solve_done);
  assign cell_addr = {column, bin};

  always_ff @(posedge clk) begin
    if (clear) begin
      band_state <= BAND_IDLE;
      cell_req <= 1'b0;
      band_release <= 1'b0;
      lowres_done <= 1'b0;
    end else begin
      band_release <= 1'b0;
      lowres_done <= 1'b0;
      case (band_state)
        BAND_IDLE: begin
          if (band_valid && band_touched[0]) begin
            band_state <= BAND_READ;
            cell_req <= 1'b1;
          end else if (band_valid) begin
            band_state <= BAND_PRIOR;
          end
        end
        BAND_READ: begin
          if (cell_grant) begin
            band_state <= BAND_LOAD;
            cell_req <= 1'b0;
          end
        end
        BAND_LOAD: begin
          if (cell_valid) begin
            band_state <= BAND_SOLVE;
          end
        end
        BAND_FINISH: begin
          band_state <= BAND_HOLD;
          band_release <= 1'b1;
          lowres_done <= band_last;
        end
        BAND_HOLD: begin
          if (hold_done) begin
            band_state <= BAND_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (cell_finish) begin
        if (last_bin && last_column) begin
          band_state <= BAND_FINISH;
        end else if (next_touched) begin
          band_state <= BAND_READ;
          cell_req <= 1'b1;
        end else begin
          band_state <= BAND_PRIOR;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_state == BAND_IDLE) begin
      column <= '0;
      bin <= '0;
      prior_step <= '0;
    end else if (cell_finish) begin
      column <= next_column;
      bin <= next_bin;
      prior_step <= '0;
    end else if (band_state == BAND_PRIOR) begin
      prior_step <= prior_step + 2'd1;
    end
  end

  // The moment store holds the band outputs into the cycle after the release,
  // so the solver looks at band_valid again only two cycles after it.
  always_ff @(posedge clk) begin
    hold_done <= band_state == BAND_HOLD;
  end

  // DATAPATH CLOCK GATE
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = band_state == BAND_LOAD || band_state == BAND_SOLVE || clear;

  // The gate takes the ungated clock with the pass enable ANDed in, so that
  // the datapath registers sit behind one gate and not two in series.
  bgu_clock_gate u_datapath_gate (
    .clk         (free_clk),
    .enable      (datapath_enable & pass_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // CELL BUFFER
  // Moment k sits in slot k and is replaced in place by N, NB, then by
  // D, U and Z as the factorization proceeds.
  logic        cell_load;
  logic [31:0] cell_slot [22];
  logic        norm_write;
  logic [21:0] norm_write_target;
  logic [31:0] norm_result;
  logic        write_cell;
  logic [4:0]  write_index;
  logic [31:0] write_value;

  assign cell_load = band_state == BAND_LOAD && cell_valid;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 22; k++) begin
      if (cell_load) begin
        cell_slot[k] <= cell_data[32 * k +: 32];
      end else if (norm_write && norm_write_target[k]) begin
        cell_slot[k] <= norm_result;
      end else if (write_cell && write_index == 5'(k)) begin
        cell_slot[k] <= write_value;
      end
    end
  end

  // REGULARIZATION
  // The bit length of M[9] + L is the larger of those of M[9] + LAMBDA and
  // M[9] + rnd(M[9], 12) + 1, so s needs no add after L. The rounding half
  // and L are then folded into two bias values for the normalizer.
  function automatic logic [3:0] excess_bits(input logic [32:0] value);
    logic [3:0] excess;
    excess = '0;
    for (int b = 20; b < 33; b++) begin
      if (value[b]) begin
        excess = 4'(b - 19);
      end
    end
    return excess;
  endfunction

  logic [4:0]  regularize_step;
  logic [32:0] floor_sum;
  logic [20:0] floor_term;
  logic [17:0] lambda_low;
  logic [32:0] lambda_sum;
  logic [17:0] floor_low;
  logic [15:0] floor_high;
  logic [3:0]  lambda_shift;
  logic [3:0]  floor_shift;
  logic [3:0]  larger_shift;
  logic [23:0] regular;
  logic [3:0]  norm_shift;
  logic [12:0] norm_half;
  logic [24:0] bias_diagonal;

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      regularize_step <= '0;
    end else begin
      regularize_step <= {regularize_step[3:0], cell_load};
    end
  end

  // rnd(M[9], 12) + 1 folded into one add
  assign floor_sum = {1'b0, cell_slot[9]} + 33'd6144;
  assign floor_high = 16'(cell_slot[9][31:17]) + 16'(floor_term[20:17]) + 16'(floor_low[17]);
  assign larger_shift = (floor_shift > lambda_shift) ? floor_shift : lambda_shift;

  // Both sums with M[9] are split at bit 17 over two steps.
  always_ff @(posedge datapath_clk) begin
    if (regularize_step[0]) begin
      floor_term <= floor_sum[32:12];
      lambda_low <= 18'(cell_slot[9][16:0]) + 18'(cfg_lambda[16:0]);
    end
    if (regularize_step[1]) begin
      lambda_sum[32:17] <= 16'(cell_slot[9][31:17]) + 16'(cfg_lambda[23:17]) + 16'(lambda_low[17]);
      lambda_sum[16:0] <= lambda_low[16:0];
      floor_low <= 18'(cell_slot[9][16:0]) + 18'(floor_term[16:0]);
      regular <= (24'(floor_term) > cfg_lambda) ? 24'(floor_term) : cfg_lambda;
    end
    if (regularize_step[2]) begin
      lambda_shift <= excess_bits(lambda_sum);
      floor_shift <= excess_bits({floor_high[15:0], floor_low[16:0]});
    end
    if (regularize_step[3]) begin
      norm_shift <= larger_shift;
      norm_half <= (larger_shift == 4'd0) ? 13'd0 : (13'd1 << (larger_shift - 4'd1));
    end
    if (regularize_step[4]) begin
      bias_diagonal <= 25'(regular) + 25'(norm_half);
    end
  end

  // NORMALIZATION
  // Entries go in the order the factorization needs them: column j of A
  // from the diagonal down, then row j of the three right-hand sides. A
  // one-hot register walks that order and each entry carries a one-hot
  // target down the pipe, so no stage decodes a slot number ahead of the
  // 22-way select or the write enables.
  function automatic logic [21:0][4:0] read_order();
    logic [21:0][4:0] order;
    int position;
    position = 0;
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 7 - j; p++) begin
        if (p < 4 - j) begin
          order[position] = moment_index(2'(j + p), 2'(j));
        end else begin
          order[position] = rhs_index(2'(j), 2'(p - 4 + j));
        end
        position++;
      end
    end
    return order;
  endfunction

  // Flat, because Icarus takes no packed-array parameter.
  localparam logic [109:0] READ_ORDER = read_order();

  function automatic logic [21:0] order_mask(input bit diagonal);
    logic [21:0] mask;
    int position;
    mask = '0;
    position = 0;
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 7 - j; p++) begin
        if (diagonal) begin
          mask[position] = is_diagonal(READ_ORDER[position*5 +: 5]);
        end else begin
          mask[position] = p == 6 - j;
        end
        position++;
      end
    end
    return mask;
  endfunction

  localparam logic [21:0] DIAGONAL_READS = order_mask(1'b1);
  localparam logic [21:0] GROUP_END_READS = order_mask(1'b0);

  logic [21:0] norm_pick;
  logic [31:0] norm_read;
  logic [21:0] norm_read_target;
  logic [31:0] norm_raw;
  logic        norm_raw_valid;
  logic        norm_raw_diagonal;
  logic [21:0] norm_raw_target;
  logic        norm_raw_first;
  logic        norm_raw_group_end;
  logic [24:0] norm_bias;
  logic [18:0] norm_low;
  logic [13:0] norm_low_raw;
  logic [6:0]  norm_low_bias;
  logic        norm_low_valid;
  logic [21:0] norm_low_target;
  logic        norm_low_first;
  logic        norm_low_group_end;
  logic [34:0] norm_biased;
  logic        norm_biased_valid;
  logic [21:0] norm_biased_target;
  logic        norm_biased_first;
  logic        norm_biased_group_end;
  logic [34:0] norm_rounded;
  logic        norm_first;
  logic        norm_group_end;
  logic [2:0]  normalized_groups;

  always_comb begin
    norm_read = '0;
    norm_read_target = '0;
    for (int p = 0; p < 22; p++) begin
      norm_read = norm_read | (cell_slot[READ_ORDER[p*5 +: 5]] & {32{norm_pick[p]}});
      norm_read_target[READ_ORDER[p*5 +: 5]] = norm_pick[p];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      norm_pick <= '0;
      norm_raw_valid <= 1'b0;
      norm_low_valid <= 1'b0;
      norm_biased_valid <= 1'b0;
      norm_write <= 1'b0;
      normalized_groups <= '0;
    end else begin
      norm_pick <= {norm_pick[20:0], regularize_step[3]};
      norm_raw_valid <= norm_pick != '0;
      norm_low_valid <= norm_raw_valid;
      norm_biased_valid <= norm_low_valid;
      norm_write <= norm_biased_valid;
      if (regularize_step[1]) begin
        normalized_groups <= '0;
      end else if (norm_write && norm_group_end) begin
        normalized_groups <= normalized_groups + 3'd1;
      end
    end
  end

  // Read, bias in two halves split at bit 18, then shift and saturate
  assign norm_bias = norm_raw_diagonal ? bias_diagonal : 25'(norm_half);

  always_ff @(posedge datapath_clk) begin
    norm_raw <= norm_read;
    norm_raw_diagonal <= (norm_pick & DIAGONAL_READS) != '0;
    norm_raw_target <= norm_read_target;
    norm_raw_first <= norm_pick[0];
    norm_raw_group_end <= (norm_pick & GROUP_END_READS) != '0;

    norm_low <= 19'(norm_raw[17:0]) + 19'(norm_bias[17:0]);
    norm_low_raw <= norm_raw[31:18];
    norm_low_bias <= norm_bias[24:18];
    norm_low_target <= norm_raw_target;
    norm_low_first <= norm_raw_first;
    norm_low_group_end <= norm_raw_group_end;

    norm_biased[34:18] <= 17'(norm_low_raw) + 17'(norm_low_bias) + 17'(norm_low[18]);
    norm_biased[17:0] <= norm_low[17:0];
    norm_biased_target <= norm_low_target;
    norm_biased_first <= norm_low_first;
    norm_biased_group_end <= norm_low_group_end;

    norm_result <= (norm_rounded[34:21] != '0) ? 32'h7FFF_FFFF : {1'b0, norm_rounded[20:0], 10'd0};
    norm_write_target <= norm_biased_target;
    norm_first <= norm_biased_first;
    norm_group_end <= norm_biased_group_end;
  end

  assign norm_rounded = norm_biased >> norm_shift;

  // SEQUENCER
  // Step REDUCE j forms D[j], U[i][j] and Z[c][j], and SCALE j multiplies
  // them by R[j] into Lf[i][j] and Y[c][j]. BACK i forms X[c][i] and CONVERT
  // the coefficients. Each step issues independent chains back to back and
  // waits for the pipeline to drain before the next step, which reads their
  // results. The reciprocal of D[j] runs while REDUCE j drains.
  typedef enum logic [1:0] {
    STEP_SCALE,
    STEP_REDUCE,
    STEP_BACK,
    STEP_CONVERT
  } step_kind_t;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_WAIT,
    SEQUENCE_ISSUE
  } sequence_state_t;

  typedef enum logic [1:0] {
    DEST_CELL,
    DEST_FACTOR,
    DEST_SOLUTION,
    DEST_COEF
  } dest_kind_t;

  localparam logic [3:0] SELECT_RECIP = 4'd8;
  localparam logic [3:0] SELECT_UNIT = 4'd9;
  localparam logic [3:0] SELECT_OFFSET = 4'd10;

  sequence_state_t sequence_state;
  step_kind_t      step_kind;
  logic [1:0]      step_level;
  logic [3:0]      chain;
  logic [1:0]      term;
  logic [3:0]      chain_count;
  logic [1:0]      term_last;
  logic            step_ready;
  logic            issue_fire;
  logic            pipeline_quiet;
  logic            recip_available;
  logic            recip_done;
  logic [24:0]     recip_value;
  logic [4:0]      recip_shift;

  always_comb begin
    case (step_kind)
      STEP_SCALE: chain_count = 4'd6 - 4'(step_level);
      STEP_REDUCE: chain_count = 4'd7 - 4'(step_level);
      STEP_BACK: chain_count = 4'd3;
      default: chain_count = 4'd12;
    endcase
    case (step_kind)
      STEP_REDUCE: term_last = step_level;
      STEP_BACK: term_last = 2'd3 - step_level;
      default: term_last = 2'd0;
    endcase
    case (step_kind)
      STEP_SCALE: step_ready = pipeline_quiet && recip_available && normalized_groups != 3'd0;
      STEP_REDUCE: step_ready = pipeline_quiet && normalized_groups > 3'(step_level);
      default: step_ready = pipeline_quiet;
    endcase
  end

  assign issue_fire = sequence_state == SEQUENCE_ISSUE || (sequence_state == SEQUENCE_WAIT && step_ready);

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      sequence_state <= SEQUENCE_IDLE;
    end else if (cell_load) begin
      sequence_state <= SEQUENCE_WAIT;
    end else if (issue_fire) begin
      if (term != term_last || chain != chain_count - 4'd1) begin
        sequence_state <= SEQUENCE_ISSUE;
      end else if (step_kind == STEP_CONVERT) begin
        sequence_state <= SEQUENCE_IDLE;
      end else begin
        sequence_state <= SEQUENCE_WAIT;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (cell_load) begin
      step_kind <= STEP_SCALE;
      step_level <= '0;
      chain <= '0;
      term <= '0;
    end else if (issue_fire) begin
      if (term != term_last) begin
        term <= term + 2'd1;
      end else if (chain != chain_count - 4'd1) begin
        term <= '0;
        chain <= chain + 4'd1;
      end else begin
        term <= '0;
        chain <= '0;
        case (step_kind)
          STEP_SCALE: begin
            if (step_level == 2'd3) begin
              step_kind <= STEP_BACK;
              step_level <= 2'd2;
            end else begin
              step_kind <= STEP_REDUCE;
              step_level <= step_level + 2'd1;
            end
          end
          STEP_REDUCE: begin
            step_kind <= STEP_SCALE;
          end
          STEP_BACK: begin
            if (step_level == 2'd0) begin
              step_kind <= STEP_CONVERT;
            end else begin
              step_level <= step_level - 2'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ISSUE DECODE
  // A chain starts with its base value times 1024 shifted by 10, which is
  // exact, and subtracts each rounded product after it.
  logic [3:0] decode_a_select;
  logic [5:0] decode_b_select;
  logic [4:0] decode_shift;
  logic       decode_first;
  logic       decode_last;
  dest_kind_t decode_dest_kind;
  logic [4:0] decode_dest_index;
  logic       decode_pivot;
  logic [1:0] decode_row;
  logic [1:0] decode_channel;
  logic [1:0] decode_k;
  logic [3:0] scale_rows;
  logic [3:0] reduce_rows;

  assign scale_rows = 4'd3 - 4'(step_level);
  assign reduce_rows = 4'd4 - 4'(step_level);

  always_comb begin
    decode_a_select = SELECT_UNIT;
    decode_b_select = '0;
    decode_shift = 5'd10;
    decode_first = term == 2'd0;
    decode_last = term == term_last;
    decode_dest_kind = DEST_CELL;
    decode_dest_index = '0;
    decode_pivot = 1'b0;
    decode_row = '0;
    decode_channel = '0;
    decode_k = term - 2'd1;
    case (step_kind)
      STEP_SCALE: begin
        decode_a_select = SELECT_RECIP;
        decode_shift = recip_shift;
        if (chain < scale_rows) begin
          decode_row = step_level + 2'd1 + 2'(chain);
          decode_b_select = 6'(moment_index(decode_row, step_level));
          decode_dest_kind = DEST_FACTOR;
          decode_dest_index = factor_index(decode_row, step_level);
        end else begin
          decode_channel = 2'(chain - scale_rows);
          decode_b_select = 6'(rhs_index(step_level, decode_channel));
          decode_dest_kind = DEST_SOLUTION;
          decode_dest_index = solution_index(step_level, decode_channel);
        end
      end
      STEP_REDUCE: begin
        decode_dest_kind = DEST_CELL;
        if (chain < reduce_rows) begin
          decode_row = step_level + 2'(chain);
          decode_pivot = chain == 4'd0;
          decode_dest_index = moment_index(decode_row, step_level);
          if (term == 2'd0) begin
            decode_b_select = 6'(decode_dest_index);
          end else begin
            decode_a_select = 4'(factor_index(decode_row, decode_k));
            decode_b_select = 6'(moment_index(step_level, decode_k));
            decode_shift = 5'd24;
          end
        end else begin
          decode_channel = 2'(chain - reduce_rows);
          decode_dest_index = rhs_index(step_level, decode_channel);
          if (term == 2'd0) begin
            decode_b_select = 6'(decode_dest_index);
          end else begin
            decode_a_select = 4'(factor_index(step_level, decode_k));
            decode_b_select = 6'(rhs_index(decode_k, decode_channel));
            decode_shift = 5'd24;
          end
        end
      end
      STEP_BACK: begin
        decode_channel = 2'(chain);
        decode_row = step_level + term;
        decode_dest_kind = DEST_SOLUTION;
        decode_dest_index = solution_index(step_level, decode_channel);
        decode_b_select = 6'd22 + 6'(solution_index(decode_row, decode_channel));
        if (term != 2'd0) begin
          decode_a_select = 4'(factor_index(decode_row, step_level));
          decode_shift = 5'd24;
        end
      end
      default: begin
        // Gains are X * 1024 >> 24 and offsets X * 1023 >> 22.
        decode_k = 2'(chain / 4'd3);
        decode_channel = 2'(chain % 4'd3);
        decode_dest_kind = DEST_COEF;
        decode_dest_index = {1'b0, decode_k, decode_channel};
        decode_b_select = 6'd22 + 6'(solution_index(decode_k, decode_channel));
        if (decode_k == 2'd3) begin
          decode_a_select = SELECT_OFFSET;
          decode_shift = 5'd22;
        end else begin
          decode_shift = 5'd24;
        end
      end
    endcase
  end

  // PIPELINE VALIDS
  logic issue_valid;
  logic operand_valid;
  logic partial_valid;
  logic product_low_valid;
  logic product_valid;
  logic shifted_valid;
  logic sum_low_valid;
  logic result_valid;

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_low_valid <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
      sum_low_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      issue_valid <= issue_fire;
      operand_valid <= issue_valid;
      partial_valid <= operand_valid;
      product_low_valid <= partial_valid;
      product_valid <= product_low_valid;
      shifted_valid <= product_valid;
      sum_low_valid <= shifted_valid;
      result_valid <= sum_low_valid;
    end
  end

  assign pipeline_quiet = !(issue_valid || operand_valid || partial_valid || product_low_valid || product_valid ||
                            shifted_valid || sum_low_valid);

  // ISSUE REGISTER
  logic [3:0] issue_a_select;
  logic [5:0] issue_b_select;
  logic [4:0] issue_shift;
  logic       issue_first;
  logic       issue_last;
  dest_kind_t issue_dest_kind;
  logic [4:0] issue_dest_index;
  logic       issue_pivot;

  always_ff @(posedge datapath_clk) begin
    issue_a_select <= decode_a_select;
    issue_b_select <= decode_b_select;
    issue_shift <= decode_shift - 5'd10;
    issue_first <= decode_first;
    issue_last <= decode_last;
    issue_dest_kind <= decode_dest_kind;
    issue_dest_index <= decode_dest_index;
    issue_pivot <= decode_pivot;
  end

  // OPERAND SELECT
  // Operand B is Booth-encoded here, a radix-4 digit from each bit pair, so
  // the multiplier rows need only a select.
  logic [31:0] factor [6];
  logic [31:0] solution [12];
  logic [31:0] source_b [34];
  logic [31:0] source_a;
  logic [31:0] selected_b;
  logic [15:0] digit_one;
  logic [15:0] digit_two;
  logic [15:0] digit_negative;
  logic [31:0] operand_a;
  logic [15:0] operand_one;
  logic [15:0] operand_two;
  logic [15:0] operand_negative;
  logic [4:0]  operand_shift;
  logic        operand_first;
  logic        operand_last;
  dest_kind_t  operand_dest_kind;
  logic [4:0]  operand_dest_index;
  logic        operand_pivot;

  always_comb begin
    for (int k = 0; k < 22; k++) begin
      source_b[k] = cell_slot[k];
    end
    for (int k = 0; k < 12; k++) begin
      source_b[22 + k] = solution[k];
    end
    case (issue_a_select)
      SELECT_RECIP: source_a = 32'(recip_value);
      SELECT_UNIT: source_a = 32'd1024;
      SELECT_OFFSET: source_a = 32'd1023;
      default: source_a = factor[issue_a_select[2:0]];
    endcase
  end

  assign selected_b = source_b[issue_b_select];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic high;
      logic middle;
      logic low;
      high = selected_b[2 * k + 1];
      middle = selected_b[2 * k];
      low = (k == 0) ? 1'b0 : selected_b[2 * k - 1];
      digit_one[k] = middle ^ low;
      digit_two[k] = (high && !middle && !low) || (!high && middle && low);
      digit_negative[k] = high;
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_a <= source_a;
    operand_one <= digit_one;
    operand_two <= digit_two;
    operand_negative <= digit_negative;
    operand_shift <= issue_shift;
    operand_first <= issue_first;
    operand_last <= issue_last;
    operand_dest_kind <= issue_dest_kind;
    operand_dest_index <= issue_dest_index;
    operand_pivot <= issue_pivot;
  end

  // MULTIPLIER ROWS
  // One row of operand_a for each Booth digit. Each row's sign bit is
  // inverted and one constant row restores the signs, so no row is
  // sign-extended. A negative row's +1 sits in the free bits below the next
  // row.
  function automatic logic [63:0] booth_sign_constant();
    logic [63:0] total;
    total = '0;
    for (int k = 0; k < 16; k++) begin
      total = total - (64'd1 << (33 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [63:0] BOOTH_SIGN_CONSTANT = booth_sign_constant();

  function automatic logic [127:0] carry_save(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] sum_bits;
    logic [63:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [33:0] multiple_one;
  logic [33:0] multiple_two;
  logic [33:0] booth_bits [16];
  logic [63:0] booth_row [17];
  logic [63:0] level_one [12];
  logic [63:0] level_two [8];
  logic [63:0] level_three [6];
  logic [63:0] level_four [4];
  logic [63:0] level_five [3];

  assign multiple_one = {{2{operand_a[31]}}, operand_a};
  assign multiple_two = {operand_a[31], operand_a, 1'b0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      booth_bits[k] = ((operand_one[k] ? multiple_one : 34'd0) | (operand_two[k] ? multiple_two : 34'd0)) ^ {34{operand_negative[k]}};
      booth_row[k] = 64'({!booth_bits[k][33], booth_bits[k][32:0]}) << (2 * k);
      if (k > 0) begin
        booth_row[k] = booth_row[k] | (64'(operand_negative[k - 1]) << (2 * k - 2));
      end
    end
    booth_row[16] = BOOTH_SIGN_CONSTANT | (64'(operand_negative[15]) << 30);
  end

  // MULTIPLIER TREE
  // Seventeen rows are reduced to three by carry-save adders before the
  // register. The next stage takes them to two and adds the low half.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level_one[2 * g + 1], level_one[2 * g]} = carry_save(booth_row[3 * g], booth_row[3 * g + 1], booth_row[3 * g + 2]);
    end
    level_one[10] = booth_row[15];
    level_one[11] = booth_row[16];
    for (int g = 0; g < 4; g++) begin
      {level_two[2 * g + 1], level_two[2 * g]} = carry_save(level_one[3 * g], level_one[3 * g + 1], level_one[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level_three[2 * g + 1], level_three[2 * g]} = carry_save(level_two[3 * g], level_two[3 * g + 1], level_two[3 * g + 2]);
    end
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];
    for (int g = 0; g < 2; g++) begin
      {level_four[2 * g + 1], level_four[2 * g]} = carry_save(level_three[3 * g], level_three[3 * g + 1], level_three[3 * g + 2]);
    end
    {level_five[1], level_five[0]} = carry_save(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
  end

  logic [63:0] partial [3];
  logic [4:0]  partial_shift;
  logic        partial_first;
  logic        partial_last;
  dest_kind_t  partial_dest_kind;
  logic [4:0]  partial_dest_index;
  logic        partial_pivot;

  always_ff @(posedge datapath_clk) begin
    partial[0] <= level_five[0];
    partial[1] <= level_five[1];
    partial[2] <= level_five[2];
    partial_shift <= operand_shift;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_dest_kind <= operand_dest_kind;
    partial_dest_index <= operand_dest_index;
    partial_pivot <= operand_pivot;
  end

  // MULTIPLIER SUM
  // The last carry-save level and the add of bits 31:0 come first, and the
  // high half takes the carry in the next stage.
  logic [63:0] final_sum;
  logic [63:0] final_carry;
  logic [32:0] low_next;
  logic [22:0] product_low;
  logic        product_low_carry;
  logic [31:0] product_high_sum;
  logic [31:0] product_high_carry;
  logic [4:0]  product_low_shift;
  logic        product_low_first;
  logic        product_low_last;
  dest_kind_t  product_low_dest_kind;
  logic [4:0]  product_low_dest_index;
  logic        product_low_pivot;

  assign {final_carry, final_sum} = carry_save(partial[0], partial[1], partial[2]);
  assign low_next = 33'(final_sum[31:0]) + 33'(final_carry[31:0]);

  always_ff @(posedge datapath_clk) begin
    product_low <= low_next[31:9];
    product_low_carry <= low_next[32];
    product_high_sum <= final_sum[63:32];
    product_high_carry <= final_carry[63:32];
    product_low_shift <= partial_shift;
    product_low_first <= partial_first;
    product_low_last <= partial_last;
    product_low_dest_kind <= partial_dest_kind;
    product_low_dest_index <= partial_dest_index;
    product_low_pivot <= partial_pivot;
  end

  logic [31:0] product_high;
  logic [54:0] product;
  logic [4:0]  product_shift;
  logic        product_first;
  logic        product_last;
  dest_kind_t  product_dest_kind;
  logic [4:0]  product_dest_index;
  logic        product_pivot;

  assign product_high = product_high_sum + product_high_carry + 32'(product_low_carry);

  always_ff @(posedge datapath_clk) begin
    product <= {product_high, product_low};
    product_shift <= product_low_shift;
    product_first <= product_low_first;
    product_last <= product_low_last;
    product_dest_kind <= product_low_dest_kind;
    product_dest_index <= product_low_dest_index;
    product_pivot <= product_low_pivot;
  end

  // ROUNDING SHIFT
  // Every shift is 10 to 31, so the product is kept from bit 9 up and moved
  // by shift - 10, which the issue register already holds. The bit left
  // below the point is the rounding carry.
  logic signed [54:0] shifted_next;
  logic [48:0]        shifted;
  logic               shifted_first;
  logic               shifted_last;
  dest_kind_t         shifted_dest_kind;
  logic [4:0]         shifted_dest_index;
  logic               shifted_pivot;

  assign shifted_next = $signed(product) >>> product_shift;

  always_ff @(posedge datapath_clk) begin
    shifted <= shifted_next[48:0];
    shifted_first <= product_first;
    shifted_last <= product_last;
    shifted_dest_kind <= product_dest_kind;
    shifted_dest_index <= product_dest_index;
    shifted_pivot <= product_pivot;
  end

  // ACCUMULATE
  // A chain's sum is kept exact in 48 bits, which covers a base and three
  // products at 2^38 or one reciprocal product at 2^46. The low 24 bits
  // accumulate one cycle ahead of the high 24 bits, which take the low
  // half's carry, so each half closes its own loop in one cycle.
  logic [23:0] low_base;
  logic [23:0] low_term;
  logic        low_carry_in;
  logic [24:0] low_next_sum;
  logic [23:0] sum_low;
  logic        sum_low_carry;
  logic [23:0] sum_high_term;
  logic        sum_low_first;
  logic        sum_low_last;
  dest_kind_t  sum_low_dest_kind;
  logic [4:0]  sum_low_dest_index;
  logic        sum_low_pivot;

  assign low_base = shifted_first ? 24'd0 : sum_low;
  assign low_term = shifted_first ? shifted[24:1] : ~shifted[24:1];
  assign low_carry_in = shifted_first ? shifted[0] : !shifted[0];
  assign low_next_sum = 25'(low_base) + 25'(low_term) + 25'(low_carry_in);

  always_ff @(posedge datapath_clk) begin
    if (shifted_valid) begin
      sum_low <= low_next_sum[23:0];
      sum_low_carry <= low_next_sum[24];
      sum_high_term <= shifted_first ? shifted[48:25] : ~shifted[48:25];
      sum_low_first <= shifted_first;
    end
    sum_low_last <= shifted_last;
    sum_low_dest_kind <= shifted_dest_kind;
    sum_low_dest_index <= shifted_dest_index;
    sum_low_pivot <= shifted_pivot;
  end

  logic [23:0] high_base;
  logic [47:0] accumulator;
  logic        result_last;
  dest_kind_t  result_dest_kind;
  logic [4:0]  result_dest_index;
  logic        result_pivot;

  assign high_base = sum_low_first ? 24'd0 : accumulator[47:24];

  always_ff @(posedge datapath_clk) begin
    if (sum_low_valid) begin
      accumulator[47:24] <= high_base + sum_high_term + 24'(sum_low_carry);
      accumulator[23:0] <= sum_low;
    end
    result_last <= sum_low_last;
    result_dest_kind <= sum_low_dest_kind;
    result_dest_index <= sum_low_dest_index;
    result_pivot <= sum_low_pivot;
  end

  // SATURATE AND WRITE BACK
  logic [31:0] result_wide;
  logic [12:0] result_coef;
  logic        result_write;

  assign result_wide = (accumulator[47:31] == '0 || accumulator[47:31] == '1) ? accumulator[31:0] :
                       {accumulator[47], {31{!accumulator[47]}}};
  assign result_coef = (accumulator[47:12] == '0 || accumulator[47:12] == '1) ? accumulator[12:0] :
                       {accumulator[47], {12{!accumulator[47]}}};
  assign result_write = result_valid && result_last;
  assign write_cell = result_write && result_dest_kind == DEST_CELL;
  assign write_index = result_dest_index;
  assign write_value = result_wide;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (result_write && result_dest_kind == DEST_FACTOR && result_dest_index == 5'(k)) begin
        factor[k] <= result_wide;
      end
    end
    for (int k = 0; k < 12; k++) begin
      if (result_write && result_dest_kind == DEST_SOLUTION && result_dest_index == 5'(k)) begin
        solution[k] <= result_wide;
      end
    end
  end

  // PIVOTS AND RECIPROCAL
  logic        pivot_write;
  logic        recip_start;
  logic [31:0] recip_divisor;
  logic        recip_ready;
  logic        singular;

  assign pivot_write = result_write && result_pivot;
  assign recip_start = (norm_write && norm_first) || pivot_write;
  assign recip_divisor = pivot_write ? result_wide : norm_result;
  assign recip_available = recip_ready || recip_done;

  always_ff @(posedge datapath_clk) begin
    if (clear || cell_load || recip_start) begin
      recip_ready <= 1'b0;
    end else if (recip_done) begin
      recip_ready <= 1'b1;
    end
  end

  // A pivot below 1.0 marks the cell singular, and the rest of the cell is
  // computed anyway and replaced by the prior model at the packer.
  always_ff @(posedge datapath_clk) begin
    if (clear || cell_load) begin
      singular <= 1'b0;
    end else if (recip_start && $signed(recip_divisor) < 32'sd1024) begin
      singular <= 1'b1;
    end
  end

  bgu_recip u_recip (
    .clk     (datapath_clk),
    .rst_n   (!clear),
    .start   (recip_start),
    .divisor (recip_divisor),
    .done    (recip_done),
    .recip   (recip_value),
    .shift   (recip_shift)
  );

  // COEFFICIENT STEPS
  // Channels 0 and 1 of a coefficient wait here for channel 2, so the
  // packer takes one coefficient index for all three channels at a time.
  logic [12:0] coef_hold [2];
  logic        solved_step;
  logic [38:0] solved_coefs;

  always_ff @(posedge datapath_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (result_write && result_dest_kind == DEST_COEF && result_dest_index[1:0] == 2'(c)) begin
        coef_hold[c] <= result_coef;
      end
    end
  end

  assign solved_step = result_write && result_dest_kind == DEST_COEF && result_dest_index[1:0] == 2'd2;
  assign solved_coefs = {result_coef, coef_hold[1], coef_hold[0]};
  assign solve_done = solved_step && result_dest_index[3:2] == 2'd3;

  // WORD PACKER
  logic        pack_valid;
  logic [1:0]  pack_index;
  logic [38:0] pack_coefs;
  logic        pack_end;
  logic        pack_complete;
  logic [1:0]  pack_position;
  logic [25:0] pack_held [3];
  logic [38:0] pack_merged [3];
  logic [10:0] word_address;

  assign pack_valid = band_state == BAND_PRIOR || (band_state == BAND_SOLVE && solved_step);
  assign pack_index = (band_state == BAND_PRIOR) ? prior_step : result_dest_index[3:2];
  assign pack_end = pack_index == 2'd3 && last_bin;
  assign pack_complete = pack_valid && (pack_position == 2'd2 || pack_end);

  always_comb begin
    if (band_state == BAND_PRIOR || singular) begin
      pack_coefs = {prior_coefficient(pack_index, 2), prior_coefficient(pack_index, 1), prior_coefficient(pack_index, 0)};
    end else begin
      pack_coefs = solved_coefs;
    end
    for (int c = 0; c < 3; c++) begin
      case (pack_position)
        2'd0: pack_merged[c] = {26'd0, pack_coefs[13 * c +: 13]};
        2'd1: pack_merged[c] = {13'd0, pack_coefs[13 * c +: 13], pack_held[c][12:0]};
        default: pack_merged[c] = {pack_coefs[13 * c +: 13], pack_held[c]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      coef_we <= 1'b0;
      pack_position <= '0;
    end else begin
      coef_we <= pack_complete;
      if (pack_complete) begin
        pack_position <= '0;
      end else if (pack_valid) begin
        pack_position <= pack_position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_state == BAND_IDLE) begin
      word_address <= 11'(band_row) * BAND_WORDS;
    end else if (pack_complete) begin
      word_address <= word_address + 11'd1;
    end
    if (pack_valid) begin
      for (int c = 0; c < 3; c++) begin
        pack_held[c] <= pack_merged[c][25:0];
      end
    end
    if (pack_complete) begin
      coef_waddr <= word_address;
      coef_wdata <= {pack_merged[2], pack_merged[1], pack_merged[0]};
    end
  end

endmodule
