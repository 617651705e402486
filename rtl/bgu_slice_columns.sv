// Left, right and next column sets of the slicer, their loads and the bin selection.
module bgu_slice_columns #(
  parameter int GUIDE_BINS = 8
) (
  input  logic                   clk,
  input  logic                   free_clk,       // core clock ahead of the pass gate
  input  logic                   pass_enable,    // enable of the pass gate
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LOADS
  input  logic                   read_valid,     // coef_re as the store samples it
  input  logic                   read_bottom,    // read is from the lower grid row
  input  logic [8:0]             load_weight,    // ay of the row being loaded
  input  logic [116:0]           coef_rdata,
  output logic                   load_busy,

  // SHIFT AND SELECTION
  input  logic                   shift,
  input  logic [2:0][3:0][2:0]   bin,            // copies per channel and coefficient
  output logic [2:0][3:0][12:0]  left_base,      // C[b] of the left set
  output logic [2:0][3:0][13:0]  left_step,      // C[b + 1] - C[b]
  output logic [2:0][3:0][12:0]  right_base,
  output logic [2:0][3:0][13:0]  right_step
);

  localparam int SLOTS = 4 * GUIDE_BINS;

  logic                          arrive_valid;
  logic                          arrive_bottom;
  logic                          word_valid;
  logic                          word_bottom;
  logic [116:0]                  word;
  logic [8:0]                    load_weight_rest;     // 256 - ay
  logic [8:0]                    word_weight;          // weight of the word in the pin register
  logic signed [4:0]             word_fine;
  logic signed [4:0]             word_coarse;
  logic                          word_full;
  logic                          part_valid;
  logic [2:0][2:0][12:0]         interpolated;

  logic                          next_clk;
  logic                          right_clk;
  logic                          left_clk;

  // READ DATA AT THE PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      word_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
      word_valid <= arrive_valid;
      part_valid <= word_valid & word_bottom;
    end
  end

  always_ff @(posedge clk) begin
    arrive_bottom <= read_bottom;
    word_bottom <= arrive_bottom;
    load_weight_rest <= 9'd256 - load_weight;
    word_weight <= arrive_bottom ? load_weight : load_weight_rest;
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      word <= coef_rdata;
    end
  end

  assign load_busy = arrive_valid | word_valid | part_valid;

  // ROW INTERPOLATION
  // The top word is weighted by 256 - ay and the bottom word by ay, each
  // product split into a fine and a coarse part that are summed on the way
  // into the next set. A weight of 256 has its fine bits clear, so its coarse
  // part is a shift of the coefficient.
  assign word_fine = {1'b0, word_weight[3:0]};
  assign word_coarse = {1'b0, word_weight[7:4]};
  assign word_full = word_weight[8];

  for (genvar c = 0; c < 3; c++) begin : row_channel
    for (genvar s = 0; s < 3; s++) begin : row_slot
      logic signed [12:0] value;
      logic signed [17:0] top_fine;
      logic signed [17:0] top_coarse;
      logic signed [17:0] bottom_fine;
      logic signed [17:0] bottom_coarse;
      logic signed [21:0] total;

      assign value = word[39 * c + 13 * s +: 13];

      always_ff @(posedge clk) begin
        if (word_valid & !word_bottom) begin
          top_fine <= word_fine * value;
          if (word_full) begin
            top_coarse <= value * 18'sd16;
          end else begin
            top_coarse <= word_coarse * value;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (word_valid & word_bottom) begin
          bottom_fine <= word_fine * value;
          if (word_full) begin
            bottom_coarse <= value * 18'sd16;
          end else begin
            bottom_coarse <= word_coarse * value;
          end
        end
      end

      assign total = top_coarse * 22'sd16 + 22'(top_fine) + bottom_coarse * 22'sd16 + 22'(bottom_fine) + 22'sd128;
      assign interpolated[c][s] = total[20:8];
    end
  end

  // COLUMN SETS
  // Words arrive from the highest address down and shift up by three slots, so
  // the unused slot of the last word falls off the top of the set.
  // The set gates take the ungated clock with the pass enable ANDed in, so
  // that the sets sit behind one gate and not two in series.
  bgu_clock_gate u_next_gate (
    .clk         (free_clk),
    .enable      ((part_valid | !rst_n) & pass_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  bgu_clock_gate u_right_gate (
    .clk         (free_clk),
    .enable      ((shift | !rst_n) & pass_enable),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  bgu_clock_gate u_left_gate (
    .clk         (free_clk),
    .enable      ((shift | !rst_n) & pass_enable),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : channel
    logic [SLOTS-1:0][12:0] next_set;
    logic [SLOTS-1:0][12:0] right_set;
    logic [SLOTS-1:0][12:0] left_set;

    always_ff @(posedge next_clk) begin
      next_set <= {next_set[SLOTS-4:0], interpolated[c]};
    end

    always_ff @(posedge right_clk) begin
      right_set <= next_set;
    end

    always_ff @(posedge left_clk) begin
      left_set <= right_set;
    end

    // BIN SELECTION AND GUIDE DIFFERENCES
    for (genvar k = 0; k < 4; k++) begin : coefficient
      logic signed [12:0] left_low;
      logic signed [12:0] left_high;
      logic signed [12:0] right_low;
      logic signed [12:0] right_high;
      logic [12:0]        left_base_value;
      logic [13:0]        left_step_value;
      logic [12:0]        right_base_value;
      logic [13:0]        right_step_value;

      assign left_low = left_set[4 * bin[c][k] + k];
      assign left_high = left_set[4 * bin[c][k] + 4 + k];
      assign right_low = right_set[4 * bin[c][k] + k];
      assign right_high = right_set[4 * bin[c][k] + 4 + k];

      always_ff @(posedge clk) begin
        left_base_value <= left_low;
        left_step_value <= 14'(left_high) - 14'(left_low);
        right_base_value <= right_low;
        right_step_value <= 14'(right_high) - 14'(right_low);
      end

      assign left_base[c][k] = left_base_value;
      assign left_step[c][k] = left_step_value;
      assign right_base[c][k] = right_base_value;
      assign right_step[c][k] = right_step_value;
    end
  end

endmodule
