// Affine colour model applied to one pixel, rounded and clamped to 10 bits.
module bgu_slice_apply (
  input  logic                   clk,
  input  logic [2:0][3:0][12:0]  model,     // [channel][gain_r, gain_g, gain_b, offset]
  input  logic [29:0]            pixel,     // {b, g, r}
  output logic [29:0]            result     // {b, g, r}
);

  logic signed [5:0] red_low;
  logic signed [5:0] red_high;
  logic signed [5:0] green_low;
  logic signed [5:0] green_high;
  logic signed [5:0] blue_low;
  logic signed [5:0] blue_high;

  // Each gain times its channel is split into the products with the low and
  // the high five bits of the channel, which are summed over two cycles.
  assign red_low = {1'b0, pixel[4:0]};
  assign red_high = {1'b0, pixel[9:5]};
  assign green_low = {1'b0, pixel[14:10]};
  assign green_high = {1'b0, pixel[19:15]};
  assign blue_low = {1'b0, pixel[24:20]};
  assign blue_high = {1'b0, pixel[29:25]};

  for (genvar c = 0; c < 3; c++) begin : channel
    logic signed [12:0] gain_red;
    logic signed [12:0] gain_green;
    logic signed [12:0] gain_blue;
    logic signed [12:0] offset;
    logic signed [17:0] red_low_part;
    logic signed [17:0] red_high_part;
    logic signed [17:0] green_low_part;
    logic signed [17:0] green_high_part;
    logic signed [17:0] blue_low_part;
    logic signed [17:0] blue_high_part;
    logic signed [12:0] part_offset;
    logic signed [23:0] pair_first;
    logic signed [23:0] pair_second;
    logic signed [12:0] pair_offset;
    logic signed [24:0] sum;

    assign gain_red = model[c][0];
    assign gain_green = model[c][1];
    assign gain_blue = model[c][2];
    assign offset = model[c][3];

    // HALF PRODUCTS
    always_ff @(posedge clk) begin
      red_low_part <= gain_red * red_low;
      red_high_part <= gain_red * red_high;
      green_low_part <= gain_green * green_low;
      green_high_part <= gain_green * green_high;
      blue_low_part <= gain_blue * blue_low;
      blue_high_part <= gain_blue * blue_high;
      part_offset <= offset;
    end

    // PAIR SUMS
    always_ff @(posedge clk) begin
      pair_first <= red_high_part * 24'sd32 + 24'(red_low_part) + 24'(green_low_part);
      pair_second <= green_high_part * 24'sd32 + blue_high_part * 24'sd32 + 24'(blue_low_part);
      pair_offset <= part_offset;
    end

    // SUM AND ROUNDING
    always_ff @(posedge clk) begin
      sum <= 25'(pair_first) + 25'(pair_second) + pair_offset * 25'sd256 + 25'sd512;
    end

    // CLAMP
    // The clamp follows the sum register without a register of its own and
    // feeds the output FIFO. Bits 24 to 10 of the sum are the rounded value.
    assign result[10 * c +: 10] = sum[24] ? 10'd0 : (sum[23:20] != 4'd0) ? 10'd1023 : sum[19:10];
  end

endmodule
