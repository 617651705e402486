// Two-flop synchronizer for a single level.
module bgu_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // The first stage has no reset, so the foreign level is the only input it samples.
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
