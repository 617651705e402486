// Moment store with its accumulate round, two halves and band handover.
module bgu_moment_store (
  input  logic           clk,
  input  logic           rst_n,

  // SPLATTER
  output logic [4:0]     round_phase,       // one-hot, phase 0 reads bin b
  output logic           store_hold,
  input  logic           update_valid,
  input  logic [3:0]     update_column,
  input  logic [2:0]     update_bin,
  input  logic [3:0]     update_row,
  input  logic           update_band_end,
  input  logic           update_frame_end,
  input  logic [439:0]   update_increment,  // bin b in phase 1, bin b + 1 in phase 2

  // SOLVER
  output logic           band_valid,
  output logic [3:0]     band_row,
  output logic           band_last,
  output logic [127:0]   band_touched,
  input  logic           band_release,
  input  logic           cell_req,
  input  logic [6:0]     cell_addr,
  output logic           cell_grant,
  output logic           cell_valid,
  output logic [703:0]   cell_data
);

  logic                splat_half;
  logic                band_half;
  logic [3:0]          finish_row;
  logic                finish_last;
  logic                band_finish;
  logic                handover;
  logic [127:0]        touched_half0;
  logic [127:0]        touched_half1;
  logic                mark;
  logic [127:0]        splat_touched;
  logic [6:0]          index_b;
  logic [6:0]          index_b1;
  logic                untouched_b;
  logic                untouched_b1;
  logic [7:0]          address_b;
  logic                solver_read;
  logic [7:0]          solver_address;
  logic [5:0][127:0]   read_data;

  // ROUND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_phase <= 5'b00001;
    end else begin
      round_phase <= {round_phase[3:0], round_phase[4]};
    end
  end

  // TOUCHED BITS
  assign index_b = {update_column, update_bin};
  assign index_b1 = {update_column, update_bin + 3'd1};
  assign splat_touched = splat_half ? touched_half1 : touched_half0;
  assign untouched_b = !splat_touched[index_b];
  assign untouched_b1 = !splat_touched[index_b1];

  assign mark = update_valid && round_phase[0];

  // The half handed to the splatter is cleared, never the one being marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_half0 <= 128'd0;
      touched_half1 <= 128'd0;
    end else begin
      if (mark && !splat_half) begin
        touched_half0[index_b] <= 1'b1;
        touched_half0[index_b1] <= 1'b1;
      end
      if (mark && splat_half) begin
        touched_half1[index_b] <= 1'b1;
        touched_half1[index_b1] <= 1'b1;
      end
      if (handover && splat_half) begin
        touched_half0 <= 128'd0;
      end
      if (handover && !splat_half) begin
        touched_half1 <= 128'd0;
      end
    end
  end

  // BAND HANDOVER
  // A finished band is handed over at the write of its last pair, or later
  // when the solver releases the other half. Until then the splatter holds.
  assign band_finish = update_valid && round_phase[3] && update_band_end;
  assign handover = (band_finish || store_hold) && !band_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splat_half <= 1'b0;
      store_hold <= 1'b0;
      band_valid <= 1'b0;
      band_half <= 1'b0;
      band_row <= 4'd0;
      band_last <= 1'b0;
      finish_row <= 4'd0;
      finish_last <= 1'b0;
    end else begin
      if (band_finish) begin
        finish_row <= update_row;
        finish_last <= update_frame_end;
      end
      if (band_finish && band_valid) begin
        store_hold <= 1'b1;
      end
      if (band_release) begin
        band_valid <= 1'b0;
      end
      if (handover) begin
        splat_half <= !splat_half;
        store_hold <= 1'b0;
        band_valid <= 1'b1;
        band_half <= splat_half;
        band_row <= store_hold ? finish_row : update_row;
        band_last <= store_hold ? finish_last : update_frame_end;
      end
    end
  end

  assign band_touched = band_half ? touched_half1 : touched_half0;

  // SOLVER PORT
  // The solver owns phase 4 of every round and every phase of a round that
  // carries no update, which covers the time after the frame's last pair.
  assign cell_grant = cell_req && (round_phase[4] || !update_valid);
  assign solver_read = cell_grant;
  assign solver_address = {band_half, cell_addr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_grant;
    end
  end

  assign cell_data = {read_data[5][95:0], read_data[4][95:0], read_data[3], read_data[2], read_data[1], read_data[0]};

  // SLICES
  assign address_b = {splat_half, update_column, update_bin};

  bgu_moment_slice #(.MOMENTS(4)) u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      (update_increment[79:0]),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[0])
  );

  bgu_moment_slice #(.MOMENTS(4)) u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      (update_increment[159:80]),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[1])
  );

  bgu_moment_slice #(.MOMENTS(4)) u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      (update_increment[239:160]),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[2])
  );

  bgu_moment_slice #(.MOMENTS(4)) u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      (update_increment[319:240]),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[3])
  );

  bgu_moment_slice #(.MOMENTS(3)) u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      ({20'd0, update_increment[379:320]}),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[4])
  );

  bgu_moment_slice #(.MOMENTS(3)) u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .round_phase    (round_phase),
    .round_busy     (update_valid),
    .address_b      (address_b),
    .untouched_b    (untouched_b),
    .untouched_b1   (untouched_b1),
    .increment      ({20'd0, update_increment[439:380]}),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .read_data      (read_data[5])
  );

endmodule
