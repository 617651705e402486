// Pivot reciprocal from a 256-entry seed and one Newton step.
module bgu_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,   // pivot D, at least 1024 when the result is used
  output logic        done,      // first cycle with recip and shift valid
  output logic [24:0] recip,     // R, 24 fraction bits
  output logic [4:0]  shift      // P
);

  // SEED TABLE
  // Entry i is 2^25 / (513 + 2i) rounded half up, in bits 16i + 15 : 16i.
  function automatic logic [4095:0] seed_table();
    logic [4095:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[16 * i +: 16] = 16'(((1 << 26) + 513 + 2 * i) / (1026 + 4 * i));
    end
    return table_value;
  endfunction

  localparam logic [4095:0] SEED = seed_table();

  // STAGE VALIDS
  logic [9:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:0], start};
    end
  end

  assign done = stage_valid[9];

  // CAPTURE
  logic [30:0] operand;

  always_ff @(posedge clk) begin
    operand <= divisor[30:0];
  end

  // NORMALIZE
  // The pivot moves left by 16, 8, 4, 2 and 1 wherever the bits above are
  // zero, and the five decisions are the leading zero count.
  logic [30:0] shift_sixteen;
  logic [30:0] shift_eight;
  logic [30:0] shift_four;
  logic [30:0] shift_two;
  logic [30:0] shift_one;
  logic [4:0]  leading_zeros;
  logic [30:6] aligned;
  logic [4:0]  aligned_exponent;

  assign leading_zeros[4] = operand[30:15] == '0;
  assign shift_sixteen = leading_zeros[4] ? (operand << 16) : operand;
  assign leading_zeros[3] = shift_sixteen[30:23] == '0;
  assign shift_eight = leading_zeros[3] ? (shift_sixteen << 8) : shift_sixteen;
  assign leading_zeros[2] = shift_eight[30:27] == '0;
  assign shift_four = leading_zeros[2] ? (shift_eight << 4) : shift_eight;
  assign leading_zeros[1] = shift_four[30:29] == '0;
  assign shift_two = leading_zeros[1] ? (shift_four << 2) : shift_four;
  assign leading_zeros[0] = !shift_two[30];
  assign shift_one = leading_zeros[0] ? (shift_two << 1) : shift_two;

  always_ff @(posedge clk) begin
    aligned <= shift_one[30:6];
    aligned_exponent <= 5'd30 - leading_zeros;
  end

  // MANTISSA
  // A carry out of the rounding gives m = 2^24, whose index bits are zero
  // like those of the 2^23 that replaces it. The carry is taken from the
  // all-ones test rather than the increment to keep it off the exponent path.
  logic [24:0] rounded;
  logic        round_over;
  logic [23:0] mantissa;
  logic [7:0]  mantissa_index;
  logic [4:0]  mantissa_exponent;

  assign rounded = {1'b0, aligned[30:7]} + 25'(aligned[6]);
  assign round_over = &aligned[30:6];

  always_ff @(posedge clk) begin
    mantissa <= round_over ? 24'h80_0000 : rounded[23:0];
    mantissa_index <= rounded[22:15];
    mantissa_exponent <= aligned_exponent + 5'(round_over);
  end

  // SEED
  logic [23:0] seed_mantissa;
  logic [15:0] seed;
  logic [4:0]  seed_exponent;

  always_ff @(posedge clk) begin
    seed_mantissa <= mantissa;
    seed <= SEED[16 * mantissa_index +: 16];
    seed_exponent <= mantissa_exponent;
  end

  // PRODUCT TREES
  // Both products take the seed as multiplier. Its sixteen AND rows and one
  // constant row are reduced to three by carry-save adders ahead of a
  // register. The next stage takes them to two and adds bits 19:0, and the
  // stage after adds the high half. Sums are modulo 2^41.
  function automatic logic [81:0] carry_save(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    logic [40:0] sum_bits;
    logic [40:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  function automatic logic [2:0][40:0] reduce_rows(input logic [23:0] multiplicand, input logic [15:0] multiplier,
                                                   input logic [40:0] constant);
    logic [16:0][40:0] rows;
    logic [11:0][40:0] level_one;
    logic [7:0][40:0]  level_two;
    logic [5:0][40:0]  level_three;
    logic [3:0][40:0]  level_four;
    logic [2:0][40:0]  level_five;
    for (int k = 0; k < 16; k++) begin
      rows[k] = multiplier[k] ? (41'(multiplicand) << k) : 41'd0;
    end
    rows[16] = constant;
    for (int g = 0; g < 5; g++) begin
      {level_one[2 * g + 1], level_one[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level_one[10] = rows[15];
    level_one[11] = rows[16];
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
    return level_five;
  endfunction

  // NEWTON ERROR
  // The error 2^40 - m * r0 is positive for every mantissa, so its rounded
  // value is the sum of the inverted product rows. Each inverted row stands
  // for minus the row minus one, so the tree's constant row is
  // 2^40 - 2^15 - 3, which leaves 2^40 and the rounding half 2^15 after the
  // inversion.
  logic [2:0][40:0] error_rows;
  logic [15:0]      error_seed;
  logic [4:0]       error_exponent;

  always_ff @(posedge clk) begin
    error_rows <= reduce_rows(seed_mantissa, seed, 41'h0FF_FFFF_7FFD);
    error_seed <= seed;
    error_exponent <= seed_exponent;
  end

  logic [40:0] error_sum;
  logic [40:0] error_carry;
  logic [20:0] error_low_next;
  logic [3:0]  error_low;
  logic        error_low_carry;
  logic [20:0] error_high_sum;
  logic [20:0] error_high_carry;
  logic [15:0] error_low_seed;
  logic [4:0]  error_low_exponent;

  assign {error_carry, error_sum} = carry_save(~error_rows[0], ~error_rows[1], ~error_rows[2]);
  assign error_low_next = 21'(error_sum[19:0]) + 21'(error_carry[19:0]);

  always_ff @(posedge clk) begin
    error_low <= error_low_next[19:16];
    error_low_carry <= error_low_next[20];
    error_high_sum <= error_sum[40:20];
    error_high_carry <= error_carry[40:20];
    error_low_seed <= error_seed;
    error_low_exponent <= error_exponent;
  end

  logic [20:0] error_high;
  logic [23:0] correction;
  logic [15:0] correction_seed;
  logic [4:0]  correction_exponent;

  assign error_high = error_high_sum + error_high_carry + 21'(error_low_carry);

  always_ff @(posedge clk) begin
    correction <= {error_high[19:0], error_low};
    correction_seed <= error_low_seed;
    correction_exponent <= error_low_exponent;
  end

  // REFINED RECIPROCAL
  logic [2:0][40:0] refined_rows;
  logic [4:0]       refined_exponent;

  always_ff @(posedge clk) begin
    refined_rows <= reduce_rows(correction, correction_seed, 41'h4000);
    refined_exponent <= correction_exponent;
  end

  logic [40:0] refined_sum;
  logic [40:0] refined_carry;
  logic [20:0] refined_low_next;
  logic [4:0]  refined_low;
  logic        refined_low_carry;
  logic [20:0] refined_high_sum;
  logic [20:0] refined_high_carry;
  logic [4:0]  refined_low_exponent;
  logic [20:0] refined_high;

  assign {refined_carry, refined_sum} = carry_save(refined_rows[0], refined_rows[1], refined_rows[2]);
  assign refined_low_next = 21'(refined_sum[19:0]) + 21'(refined_carry[19:0]);

  always_ff @(posedge clk) begin
    refined_low <= refined_low_next[19:15];
    refined_low_carry <= refined_low_next[20];
    refined_high_sum <= refined_sum[40:20];
    refined_high_carry <= refined_carry[40:20];
    refined_low_exponent <= refined_exponent;
  end

  assign refined_high = refined_high_sum + refined_high_carry + 21'(refined_low_carry);

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      recip <= {refined_high[19:0], refined_low};
      shift <= refined_low_exponent;
    end
  end

endmodule
