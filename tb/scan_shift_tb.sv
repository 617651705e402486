`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD_NS = 10.0;
  localparam real HCLK_PHASE_NS = 3.0;

  // PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire pair_tready;
  wire pixel_tready;
  wire sliced_tvalid;
  wire [29:0] sliced_tdata;
  wire sliced_tlast;
  wire sliced_tuser;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;

  bgu dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .pair_tvalid(1'b0),
    .pair_tready(pair_tready),
    .pair_tdata(60'd0),
    .pair_tlast(1'b0),
    .pair_tuser(1'b0),
    .pixel_tvalid(1'b0),
    .pixel_tready(pixel_tready),
    .pixel_tdata(30'd0),
    .pixel_tlast(1'b0),
    .pixel_tuser(1'b0),
    .sliced_tvalid(sliced_tvalid),
    .sliced_tready(1'b0),
    .sliced_tdata(sliced_tdata),
    .sliced_tlast(sliced_tlast),
    .sliced_tuser(sliced_tuser),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // STREAMS
  // Each chain draws from its own xorshift generator, so a chain that ends on
  // another chain's output is told apart from a chain of the right length.
  // A stream changes in about one cycle in 16, because every change ripples
  // through the logic behind each flop and the simulation time follows it.
  int cycles;
  int samples_file;
  string samples_name;
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  task automatic shift_chains(input int first, input int last, input bit fabric);
    logic next_in;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) @(negedge hclk);
      else @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        state[chain] = next_state(state[chain]);
        next_in = scan_in[chain] ^ (state[chain][3:0] == 4'd0);
        $fdisplay(samples_file, "%0d %0d %b %b", chain, cycle, next_in, scan_out[chain]);
        scan_in[chain] = next_in;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift_tb: no +cycles");
    if (!$value$plusargs("samples=%s", samples_name)) $fatal(1, "scan_shift_tb: no +samples");
    samples_file = $fopen(samples_name, "w");
    if (samples_file == 0) $fatal(1, "scan_shift_tb: cannot write %s", samples_name);
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1);

    fork
      shift_chains(0, CORE_CHAINS - 1, 1'b0);
      shift_chains(CORE_CHAINS, CHAINS - 1, 1'b1);
    join

    $fclose(samples_file);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
