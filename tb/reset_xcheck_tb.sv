`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.2;
  localparam int RESET_EDGES = 4;              // shortest reset that the specification allows
  localparam int SETTLE_EDGES = 4;             // two synchronizer stages, the output flop and one spare
  localparam int PAIRS = 6;
  localparam int READY_LIMIT = 4000;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4247_5501;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // PORTS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic pair_tvalid = 1'b0;
  wire pair_tready;
  logic [59:0] pair_tdata = '0;
  logic pair_tuser = 1'b0;
  wire pixel_tready;
  wire sliced_tvalid;
  wire [29:0] sliced_tdata;
  wire sliced_tlast;
  wire sliced_tuser;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;

  bgu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pair_tvalid(pair_tvalid),
    .pair_tready(pair_tready),
    .pair_tdata(pair_tdata),
    .pair_tlast(1'b0),
    .pair_tuser(pair_tuser),
    .pixel_tvalid(1'b0),
    .pixel_tready(pixel_tready),
    .pixel_tdata(30'd0),
    .pixel_tlast(1'b0),
    .pixel_tuser(1'b0),
    .sliced_tvalid(sliced_tvalid),
    .sliced_tready(1'b1),
    .sliced_tdata(sliced_tdata),
    .sliced_tlast(sliced_tlast),
    .sliced_tuser(sliced_tuser),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // OUTPUT CHECKS
  // Every single-bit output is sampled at each falling edge of its clock while
  // its domain is armed, which starts SETTLE_EDGES after the reset ends.
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 10) $display("reset_xcheck_tb: at %0.3f ns %s", $realtime, reason);
  endfunction

  function automatic void expect_known(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) fail($sformatf("%s is %b", name, value));
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      expect_known(pair_tready, "pair_tready");
      expect_known(pixel_tready, "pixel_tready");
      expect_known(sliced_tvalid, "sliced_tvalid");
      expect_known(sliced_tlast, "sliced_tlast");
      expect_known(sliced_tuser, "sliced_tuser");
      for (int chain = 0; chain < 7; chain++) expect_known(scan_out[chain], $sformatf("scan_out[%0d]", chain));
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
      expect_known(hreadyout, "hreadyout");
      expect_known(hresp, "hresp");
      expect_known(irq, "irq");
      expect_known(scan_out[7], "scan_out[7]");
    end
  end

  // RESETS
  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    core_armed = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge clk);
    core_armed = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b0;
    fabric_armed = 1'b0;
    repeat (RESET_EDGES) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    repeat (SETTLE_EDGES) @(posedge hclk);
    fabric_armed = 1'b1;
  endtask

  // AHB-LITE
  // One transfer at a time, each address phase driven after an edge and held
  // until the edge that takes it.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    ahb_transfer(1'b1, addr, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write of %h to %03h answered hresp %b", data, addr, error));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, addr, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h answered hresp %b", addr, error));
    if ($isunknown(data)) fail($sformatf("read of %03h returned %h", addr, data));
  endtask

  task automatic registers(input logic [31:0] enable);
    logic [31:0] data;
    ahb_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    ahb_write(ADDR_IRQ_ENABLE, enable);
    ahb_read(ADDR_IRQ_ENABLE, data);
    if (data !== enable) fail($sformatf("IRQ_ENABLE reads %h after writing %h", data, enable));
    ahb_read(ADDR_STATUS, data);
    ahb_read(ADDR_IRQ_STATUS, data);
  endtask

  // PAIRS
  task automatic start_and_send_pairs();
    int waited;
    ahb_write(ADDR_CTRL, 32'h1);
    for (int pair = 0; pair < PAIRS; pair++) begin
      @(posedge clk);
      #(DRIVE_NS / 2.0);
      pair_tvalid = 1'b1;
      pair_tuser = pair == 0;
      pair_tdata = {$urandom, $urandom};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (pair_tready !== 1'b1 && waited < READY_LIMIT);
      #(DRIVE_NS / 2.0);
      pair_tvalid = 1'b0;
      if (waited >= READY_LIMIT) begin
        fail($sformatf("pair %0d not taken in %0d cycles", pair, READY_LIMIT));
        break;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge hclk);
    join
    fork
      begin
        #(CLK_PERIOD_NS * 0.3);
        rst_n = 1'b1;
        repeat (SETTLE_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        @(posedge hclk);
        #(DRIVE_NS);
        hresetn = 1'b1;
        repeat (SETTLE_EDGES) @(posedge hclk);
        fabric_armed = 1'b1;
      end
    join

    registers(32'h3);
    start_and_send_pairs();
    repeat (50) @(posedge clk);

    // core reset in mid-frame, which aborts the frame and raises irq
    core_reset();
    repeat (20) @(posedge hclk);
    ahb_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h2) fail($sformatf("IRQ_STATUS reads %h after the core reset, expected ABORTED", data));
    if (irq !== 1'b1) fail($sformatf("irq is %b with ABORTED set and enabled", irq));
    ahb_write(ADDR_IRQ_STATUS, 32'h3);

    // fabric reset alone, then the same traffic again
    fabric_reset();
    registers(32'h1);
    start_and_send_pairs();
    repeat (50) @(posedge hclk);

    if (core_samples == 0 || fabric_samples == 0) fail("no output was sampled");
    $display("reset_xcheck_tb: %0d clk and %0d hclk samples, %0d failures", core_samples, fabric_samples, failures);
    $display("reset_xcheck_tb: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("reset_xcheck_tb: FAIL");
    $finish;
  end

endmodule
