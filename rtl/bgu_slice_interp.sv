// Guide interpolation within both column sets, then interpolation between them.
module bgu_slice_interp (
  input  logic                   clk,
  input  logic [2:0][3:0][12:0]  left_base,   // C[b] of the left set
  input  logic [2:0][3:0][13:0]  left_step,   // C[b + 1] - C[b]
  input  logic [2:0][3:0][12:0]  right_base,
  input  logic [2:0][3:0][13:0]  right_step,
  input  logic [5:0]             weight,      // w of bin b + 1, a cycle ahead of the bases
  input  logic [8:0]             position,    // ax, 256 is the right set alone
  output logic [2:0][3:0][12:0]  model
);

  logic [2:0][8:0]    position_delay;
  logic signed [4:0]  position_fine;
  logic signed [4:0]  position_coarse;
  logic               position_full;

  // A position of 256 has its low eight bits clear, so its coarse part is the
  // step times 16 and needs no fifth partial-product row.
  assign position_fine = {1'b0, position_delay[2][3:0]};
  assign position_coarse = {1'b0, position_delay[2][7:4]};
  assign position_full = position_delay[2][8];

  always_ff @(posedge clk) begin
    position_delay[0] <= position;
    position_delay[2:1] <= position_delay[1:0];
  end

  for (genvar c = 0; c < 3; c++) begin : channel
    for (genvar k = 0; k < 4; k++) begin : coefficient
      logic [5:0]         weight_copy;
      logic signed [3:0]  weight_fine;
      logic signed [3:0]  weight_coarse;
      logic signed [12:0] left_low;
      logic signed [13:0] left_difference;
      logic signed [12:0] right_low;
      logic signed [13:0] right_difference;
      logic signed [12:0] left_part_base;
      logic signed [16:0] left_fine;
      logic signed [16:0] left_coarse;
      logic signed [12:0] right_part_base;
      logic signed [16:0] right_fine;
      logic signed [16:0] right_coarse;
      logic signed [20:0] left_total;
      logic signed [20:0] right_total;
      logic signed [12:0] left_guided;
      logic signed [12:0] right_guided;
      logic signed [12:0] column_base;
      logic signed [13:0] column_step;
      logic signed [12:0] column_part_base;
      logic signed [17:0] column_fine;
      logic signed [17:0] column_coarse;
      logic signed [21:0] column_total;
      logic signed [12:0] column_model;

      // GUIDE WEIGHT
      // The weight register is copied per channel and coefficient, because
      // one register would drive every guide product. keep stops synthesis
      // from merging the copies back into one.
      (* keep *)
      always_ff @(posedge clk) begin
        weight_copy <= weight;
      end

      // Each product of a weight and a step is split by the bits of the
      // weight into a fine and a coarse part, registered, and added to the
      // base in the next cycle, because a full multiply and add does not fit
      // one cycle.
      assign weight_fine = {1'b0, weight_copy[2:0]};
      assign weight_coarse = {1'b0, weight_copy[5:3]};

      assign left_low = left_base[c][k];
      assign left_difference = left_step[c][k];
      assign right_low = right_base[c][k];
      assign right_difference = right_step[c][k];

      // GUIDE PARTIAL PRODUCTS
      always_ff @(posedge clk) begin
        left_part_base <= left_low;
        left_fine <= weight_fine * left_difference;
        left_coarse <= weight_coarse * left_difference;
        right_part_base <= right_low;
        right_fine <= weight_fine * right_difference;
        right_coarse <= weight_coarse * right_difference;
      end

      // GUIDE SUM
      assign left_total = left_part_base * 21'sd64 + left_coarse * 21'sd8 + 21'(left_fine) + 21'sd32;
      assign right_total = right_part_base * 21'sd64 + right_coarse * 21'sd8 + 21'(right_fine) + 21'sd32;

      always_ff @(posedge clk) begin
        left_guided <= left_total[18:6];
        right_guided <= right_total[18:6];
      end

      // COLUMN DIFFERENCE
      always_ff @(posedge clk) begin
        column_base <= left_guided;
        column_step <= 14'(right_guided) - 14'(left_guided);
      end

      // COLUMN PARTIAL PRODUCTS
      always_ff @(posedge clk) begin
        column_part_base <= column_base;
        column_fine <= position_fine * column_step;
        if (position_full) begin
          column_coarse <= column_step * 18'sd16;
        end else begin
          column_coarse <= position_coarse * column_step;
        end
      end

      // COLUMN SUM
      assign column_total = column_part_base * 22'sd256 + column_coarse * 22'sd16 + 22'(column_fine) + 22'sd128;

      always_ff @(posedge clk) begin
        column_model <= column_total[20:8];
      end

      assign model[c][k] = column_model;
    end
  end

endmodule
