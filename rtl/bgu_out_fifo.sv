// Output FIFO of the slicer with the east-port register at its head.
module bgu_out_fifo #(
  parameter int DEPTH = 20,
  parameter int WIDTH = 33
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_valid,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_ready,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_taken
);

  localparam int POINTER_BITS = 5;    // up to 32 entries

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic                     pending;
  logic                     head_load;
  logic                     head_fill;

  // TAIL
  // Every pipeline output is written, whatever the east port does, so the
  // write side never depends on read_ready.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // HEAD
  // With nothing pending, the entry written in this cycle passes straight
  // into the head register and its slot is skipped.
  assign pending = read_pointer != write_pointer;
  assign head_load = !read_valid | read_ready;
  assign head_fill = pending | write_valid;
  assign read_taken = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (head_load & head_fill) begin
      if (read_pointer == POINTER_BITS'(DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (head_load) begin
      read_valid <= head_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (head_load & head_fill) begin
      if (pending) begin
        read_data <= entry[read_pointer];
      end else begin
        read_data <= write_data;
      end
    end
  end

endmodule
