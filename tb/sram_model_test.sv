`timescale 1ns / 1ps

module sram_model_test;

  localparam int ADDRESSES = 8;

  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [10:0] addr = '0;
  logic [127:0] wd = '0;
  logic [127:0] moment_rd;
  logic [38:0] coef_rd;
  int moment_failures = 0;
  int coef_failures = 0;

  always #1 clk = ~clk;

  fakeram_256x128 moment (.rd_out(moment_rd), .addr_in(addr[7:0]), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));

  fakeram7_2048x39 coef (.rd_out(coef_rd), .addr_in(addr), .we_in(we), .wd_in(wd[38:0]), .clk(clk), .ce_in(ce));

  // Inputs change on the falling edge, and read data is sampled one falling edge later.
  task automatic access(input bit write, input logic [10:0] address, input logic [127:0] data);
    ce = 1'b1;
    we = write;
    addr = address;
    wd = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input logic [10:0] address, input logic [127:0] data);
    access(1'b0, address, '0);
    if (moment_rd !== data) begin
      moment_failures++;
      $display("fakeram_256x128 word %0d: read %h, expected %h", address[7:0], moment_rd, data);
    end
    if (coef_rd !== data[38:0]) begin
      coef_failures++;
      $display("fakeram7_2048x39 word %0d: read %h, expected %h", address, coef_rd, data[38:0]);
    end
  endtask

  // TWO WRITES TO ONE WORD
  // The second word is the inverse of the first, so an OR into the old word
  // reads all ones.
  initial begin
    logic [10:0] address;
    logic [127:0] first;

    @(negedge clk);
    for (int i = 0; i < ADDRESSES; i++) begin
      address = (i == ADDRESSES - 1) ? 11'h7FF : 11'($urandom);
      first = {$urandom, $urandom, $urandom, $urandom};
      access(1'b1, address, first);
      expect_word(address, first);
      access(1'b1, address, ~first);
      expect_word(address, ~first);
    end

    $display("fakeram_256x128: a second write replaces the first: %s", moment_failures == 0 ? "PASS" : "FAIL");
    $display("fakeram7_2048x39: a second write replaces the first: %s", coef_failures == 0 ? "PASS" : "FAIL");
    if (moment_failures + coef_failures == 0) begin
      $display("sram model check: PASS");
      $finish;
    end
    $display("sram model check: FAIL");
    $fatal(1);
  end

endmodule
