// One moment macro with its sum registers, forward mux and adders.
module bgu_moment_slice #(
  parameter int MOMENTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   round_phase,     // one-hot
  input  logic         round_busy,
  input  logic [7:0]   address_b,       // {half, column, bin}
  input  logic         untouched_b,
  input  logic         untouched_b1,
  input  logic [79:0]  increment,       // bin b in phase 1, bin b + 1 in phase 2
  input  logic         solver_read,
  input  logic [7:0]   solver_address,
  output logic [127:0] read_data
);

  logic [7:0]                address_b1;
  logic [7:0]                held_b_address;
  logic [7:0]                held_b1_address;
  logic                      held_b_valid;
  logic                      held_b1_valid;
  logic                      hit_b_on_b;
  logic                      hit_b_on_b1;
  logic                      hit_b1_on_b1;
  logic                      forward_b1;
  logic                      zero_b1;
  logic                      add_read;       // operand selects, one-hot or none
  logic                      add_b;
  logic                      add_b1;
  logic                      hold_b;
  logic                      hold_b1;
  logic [MOMENTS-1:0][31:0]  sum;
  logic [MOMENTS-1:0][31:0]  held_b;
  logic [MOMENTS-1:0][31:0]  held_b1;
  logic                      read_b;
  logic                      read_b1;
  logic                      write_b;
  logic                      write_b1;
  logic                      macro_enable;
  logic                      macro_write;
  logic [7:0]                macro_address;
  logic [127:0]              macro_data;

  assign address_b1 = {address_b[7:3], address_b[2:0] + 3'd1};

  // FORWARD DECISION
  // A new b + 1 that matches the held b (the guide fell one bin) is read from
  // the macro. Both writes of the last round are done by then, so the word is
  // current.
  assign hit_b_on_b = held_b_valid && (address_b == held_b_address);
  assign hit_b_on_b1 = held_b1_valid && (address_b == held_b1_address);
  assign hit_b1_on_b1 = held_b1_valid && (address_b1 == held_b1_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_b1 <= 1'b0;
      zero_b1 <= 1'b0;
      add_read <= 1'b0;
      add_b <= 1'b0;
      add_b1 <= 1'b0;
    end else if (round_busy && round_phase[0]) begin
      forward_b1 <= hit_b1_on_b1;
      zero_b1 <= untouched_b1;
      add_read <= !hit_b_on_b && !hit_b_on_b1 && !untouched_b;
      add_b <= hit_b_on_b && !untouched_b;
      add_b1 <= hit_b_on_b1 && !untouched_b;
    end else if (round_busy && round_phase[1]) begin
      add_read <= !forward_b1 && !zero_b1;
      add_b <= 1'b0;
      add_b1 <= forward_b1 && !zero_b1;
    end else begin
      add_read <= 1'b0;
      add_b <= 1'b0;
      add_b1 <= 1'b0;
    end
  end

  // HELD SUMS
  // The sum register takes the adder every cycle, with no enable on the read
  // path, and each slot's sum is copied as it is written to the macro.
  assign hold_b = round_busy && round_phase[2];
  assign hold_b1 = round_busy && round_phase[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_b_valid <= 1'b0;
      held_b1_valid <= 1'b0;
      held_b_address <= 8'd0;
      held_b1_address <= 8'd0;
    end else begin
      if (hold_b) begin
        held_b_valid <= 1'b1;
        held_b_address <= address_b;
      end
      if (hold_b1) begin
        held_b1_valid <= 1'b1;
        held_b1_address <= address_b1;
      end
    end
  end

  // ACCUMULATE
  // Macro read data meets one AND-OR level before the adder, and the other
  // inputs of that level and its selects come straight from flip-flops.
  for (genvar m = 0; m < MOMENTS; m++) begin : g_moment
    logic [31:0]      operand;
    logic [31:0]      addend;
    logic [5:0][31:0] generate_term;
    logic [5:0][31:0] propagate_term;
    logic [31:0]      total;

    assign operand = (read_data[32*m +: 32] & {32{add_read}})
                   | (held_b[m] & {32{add_b}})
                   | (held_b1[m] & {32{add_b1}});
    assign addend = {12'd0, increment[20*m +: 20]};

    // Kogge-Stone carry tree, five levels
    assign generate_term[0] = operand & addend;
    assign propagate_term[0] = operand ^ addend;

    for (genvar level = 0; level < 5; level++) begin : g_level
      localparam int SPAN = 1 << level;

      assign generate_term[level + 1] = generate_term[level]
                                      | (propagate_term[level] & {generate_term[level][31-SPAN:0], {SPAN{1'b0}}});
      assign propagate_term[level + 1] = propagate_term[level] & {propagate_term[level][31-SPAN:0], {SPAN{1'b1}}};
    end

    assign total = propagate_term[0] ^ {generate_term[5][30:0], 1'b0};

    // Held sums are used only after a copy in the same band, so they need no
    // reset.
    always_ff @(posedge clk) begin
      sum[m] <= total;
      if (hold_b) begin
        held_b[m] <= sum[m];
      end
      if (hold_b1) begin
        held_b1[m] <= sum[m];
      end
    end
  end

  // MACRO PORT
  assign read_b = round_busy && round_phase[0] && !hit_b_on_b && !hit_b_on_b1;
  assign read_b1 = round_busy && round_phase[1] && !forward_b1;
  assign write_b = round_busy && round_phase[2];
  assign write_b1 = round_busy && round_phase[3];

  assign macro_enable = read_b || read_b1 || write_b || write_b1 || solver_read;
  assign macro_write = write_b || write_b1;

  always_comb begin
    if (solver_read) begin
      macro_address = solver_address;
    end else if (round_phase[1] || round_phase[3]) begin
      macro_address = address_b1;
    end else begin
      macro_address = address_b;
    end
  end

  always_comb begin
    macro_data = 128'd0;
    macro_data[32*MOMENTS-1:0] = sum;
  end

  bgu_sram_moment u_sram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
