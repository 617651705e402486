// Luma, guide bin and guide weight of each full-resolution pixel.
module bgu_slice_guide #(
  parameter int GUIDE_BINS = 8
) (
  input  logic                 clk,
  input  logic                 load,     // pixel is taken into the pipeline
  input  logic [29:0]          pixel,    // {b, g, r}, a cycle ahead of the first stage
  output logic [2:0][3:0][2:0] bin,      // a copy per channel and coefficient
  output logic [5:0]           weight
);

  localparam int GUIDE_LAST = 64 * (GUIDE_BINS - 1) - 1;

  logic [9:0]  red;
  logic [9:0]  green;
  logic [9:0]  blue;
  logic [17:0] red_part;
  logic [17:0] green_part;
  logic [17:0] blue_part;
  logic [17:0] luma_sum;
  logic [9:0]  luma;
  logic [12:0] guide_sum;
  logic [8:0]  guide_raw;
  logic [8:0]  guide;

  // LUMA
  assign red = pixel[9:0];
  assign green = pixel[19:10];
  assign blue = pixel[29:20];
  // The three weighted channels are registered in the first stage, beside
  // the pixel itself, so that no stage holds the whole constant-multiply sum.
  always_ff @(posedge clk) begin
    if (load) begin
      red_part <= 18'd77 * red + 18'd128;
      green_part <= 18'd150 * green;
      blue_part <= 18'd29 * blue;
    end
  end

  assign luma_sum = red_part + green_part + blue_part;

  always_ff @(posedge clk) begin
    luma <= luma_sum[17:8];
  end

  // BIN AND WEIGHT
  assign guide_sum = 13'(GUIDE_BINS - 1) * {3'd0, luma} + 13'd8;
  assign guide_raw = guide_sum[12:4];
  assign guide = (guide_raw > 9'(GUIDE_LAST)) ? 9'(GUIDE_LAST) : guide_raw;

  always_ff @(posedge clk) begin
    weight <= guide[5:0];
  end

  // The bin selects every column-set read, so its register is copied per
  // channel and coefficient to keep each copy near a hundred loads. keep
  // stops synthesis from merging the copies back into one.
  for (genvar c = 0; c < 3; c++) begin : channel
    for (genvar k = 0; k < 4; k++) begin : coefficient
      logic [2:0] bin_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        bin_copy <= guide[8:6];
      end

      assign bin[c][k] = bin_copy;
    end
  end

endmodule
