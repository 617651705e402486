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
  logic [DEPTH-1:0]         read_slot;          // one-hot read pointer
  logic [WIDTH-1:0]         slot_data;
  logic                     pending;
  logic                     head_fill;
  logic                     stall_fill;
  logic                     stall_valid;
  logic                     advance;
  logic                     valid_next;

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
  assign pending = !read_slot[write_pointer];
  assign head_fill = pending | write_valid;
  assign read_taken = read_valid & read_ready;

  // read_ready arrives late, so it only selects between outcomes that are
  // already settled for a taken and a held head.
  assign stall_fill = !read_valid & head_fill;
  assign stall_valid = read_valid | head_fill;
  assign advance = read_ready ? head_fill : stall_fill;
  assign valid_next = read_ready ? head_fill : stall_valid;

  // The read pointer is a one-hot ring, so that advance is the last select
  // before each of its flip-flops and no increment follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= DEPTH'(1);
    end else if (advance) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  always_comb begin
    slot_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      slot_data = slot_data | (entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (advance) begin
      if (pending) begin
        read_data <= slot_data;
      end else begin
        read_data <= write_data;
      end
    end
  end

endmodule
