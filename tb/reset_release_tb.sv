`timescale 1ns / 1ps

module reset_release_tb;

  localparam real LATE_OUTPUT_NS = 0.02;       // clock-to-output of the late chain

  bgu_tb bench ();

  // RELEASE ORDER
  // ports_first opens the port gates one clk edge before the core logic leaves
  // reset, ports_last one edge after it.
  string order = "";
  bit ports_first = 1'b0;
  int skewed = 0;

  initial begin
    if (!$value$plusargs("release=%s", order)) order = "";
    if (order == "ports_first") ports_first = 1'b1;
    else if (order != "ports_last") bench.fatal({"release order must be ports_first or ports_last, not ", order});
  end

  // SKEWED RELEASE
  // The late chain is held low through the edge on which both would release, and
  // let go just after the next one. In scan_mode both follow the pin, so nothing is held.
  always @(posedge bench.rst_n) begin
    if (bench.armed && !bench.scan_mode) begin
      if (ports_first) force bench.dut.core_rst_n = 1'b0;
      else force bench.dut.core_port_rst_n = 1'b0;

      fork : hold
        begin
          repeat (2) @(posedge bench.clk);
          #(LATE_OUTPUT_NS);
          if (bench.dut.core_rst_n === bench.dut.core_port_rst_n)
            bench.fail($sformatf("reset chains not apart after release: core %b, port gates %b",
                                 bench.dut.core_rst_n, bench.dut.core_port_rst_n));
          @(posedge bench.clk);
          #(LATE_OUTPUT_NS);
          skewed++;
          $display("reset release %0d at %0.3f ns: %s", skewed, $realtime, order);
        end
        @(negedge bench.rst_n);
      join_any
      disable hold;

      release bench.dut.core_rst_n;
      release bench.dut.core_port_rst_n;
    end
  end

  // PORT CHECKS
  // Sampled at the edge, as the source and sink see a handshake.
  always @(posedge bench.clk) begin
    if (bench.armed && !bench.dut.core_rst_n
        && (bench.pair_tready || bench.pixel_tready || bench.sliced_tvalid))
      bench.fail($sformatf("core logic in reset, port gates %b: pair_tready %b pixel_tready %b sliced_tvalid %b",
                           bench.dut.core_port_rst_n, bench.pair_tready, bench.pixel_tready, bench.sliced_tvalid));
  end

endmodule
