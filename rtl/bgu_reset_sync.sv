// Reset synchronizer with asynchronous assertion and synchronous release.
module bgu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,  // raw reset pin
  input  logic test_mode,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // In scan test the pin drives the reset directly, because these two flops
  // are left out of the chains and could not be controlled otherwise.
  assign rst_n = test_mode ? reset_n_in : reset_stage2;

endmodule
