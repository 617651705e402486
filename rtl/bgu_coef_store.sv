// Coefficient grid in three macros, one for each output channel.
module bgu_coef_store (
  input  logic         clk,
  input  logic         coef_we,
  input  logic [10:0]  coef_waddr,
  input  logic [116:0] coef_wdata,
  input  logic         coef_re,
  input  logic [10:0]  coef_raddr,
  output logic [116:0] coef_rdata
);

  // The solver and the slicer never act in the same cycle, so the write
  // address simply wins.
  logic        enable;
  logic [10:0] address;

  assign enable = coef_we || coef_re;
  assign address = coef_we ? coef_waddr : coef_raddr;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    bgu_sram_coef u_sram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (coef_we),
      .addr_in (address),
      .wd_in   (coef_wdata[39 * c +: 39]),
      .rd_out  (coef_rdata[39 * c +: 39])
    );
  end

endmodule
