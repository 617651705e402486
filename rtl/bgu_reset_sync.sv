// Reset synchronizer with asynchronous assertion and synchronous release.
module bgu_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,  // raw reset pin
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n   // copy for the port gates, when PORT_COPY is set
);

  logic reset_stage1;
  logic reset_stage2;

  // keep here and on the copy below, or synthesis merges the two chains
  // into one that drives both loads.
  (* keep *)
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

  // PORT GATE COPY
  // The stream ready and valid outputs are ANDed with the reset. They take
  // a synchronizer of their own, so that they do not wait behind the buffer
  // tree of the block's synchronous reset. Its first stage is its own too,
  // because a first stage may drive only one flop. keep stops synthesis
  // from merging the copy back into the main chain.
  if (PORT_COPY) begin : g_port_copy
    logic reset_stage1_port;
    logic reset_stage2_port;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n_in) begin
      if (!reset_n_in) begin
        reset_stage1_port <= 1'b0;
        reset_stage2_port <= 1'b0;
      end else begin
        reset_stage1_port <= 1'b1;
        reset_stage2_port <= reset_stage1_port;
      end
    end

    assign port_rst_n = test_mode ? reset_n_in : reset_stage2_port;
  end else begin : g_no_port_copy
    assign port_rst_n = rst_n;
  end

endmodule
