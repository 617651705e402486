// Frame sequencer for the low-resolution and slice passes.
module bgu_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic lowres_done,
  input  logic slice_done,
  output logic lowres_en,
  output logic slice_en,
  output logic lowres_start,
  output logic slice_start,
  output logic frame_active,
  output logic frame_done
);

  logic frame_begin;
  logic lowres_end;
  logic slice_end;
  logic lowres_en_last;
  logic slice_en_last;

  // A start that arrives while a frame runs is ignored.
  assign frame_begin = frame_start & ~frame_active;
  assign lowres_end  = lowres_en & lowres_done;
  assign slice_end   = slice_en & slice_done;

  // PASS ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      lowres_en    <= 1'b0;
      slice_en     <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_active <= 1'b1;
      end else if (slice_end) begin
        frame_active <= 1'b0;
      end

      if (frame_begin) begin
        lowres_en <= 1'b1;
      end else if (lowres_end) begin
        lowres_en <= 1'b0;
      end

      if (lowres_end) begin
        slice_en <= 1'b1;
      end else if (slice_end) begin
        slice_en <= 1'b0;
      end

      frame_done <= slice_end;
    end
  end

  // PASS START PULSES
  // Each start follows its enable by one cycle, so the clock gate has already
  // opened and the gated flops see an edge while the pulse is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowres_en_last <= 1'b0;
      slice_en_last  <= 1'b0;
      lowres_start   <= 1'b0;
      slice_start    <= 1'b0;
    end else begin
      lowres_en_last <= lowres_en;
      slice_en_last  <= slice_en;
      lowres_start   <= lowres_en & ~lowres_en_last;
      slice_start    <= slice_en & ~slice_en_last;
    end
  end

endmodule
