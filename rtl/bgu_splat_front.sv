// Splatter front end, from accepted pairs to weighted moment increments.
module bgu_splat_front #(
  parameter int GUIDE_BINS = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,    // copy of rst_n for the port gate
  input  logic           lowres_start,
  input  logic [4:0]     cfg_grid_cols,
  input  logic [3:0]     cfg_grid_rows,
  input  logic [6:0]     cfg_cell_w,
  input  logic [6:0]     cfg_cell_h,

  // PAIRS
  input  logic           pair_tvalid,
  output logic           pair_tready,
  input  logic [59:0]    pair_tdata,
  input  logic           pair_tuser,

  // MOMENT STORE
  input  logic [4:0]     round_phase,
  input  logic           store_hold,
  output logic           update_valid,
  output logic [3:0]     update_column,
  output logic [2:0]     update_bin,
  output logic [3:0]     update_row,
  output logic           update_band_end,
  output logic           update_frame_end,
  output logic [439:0]   update_increment   // bin b in phase 1, bin b + 1 in phase 2
);

  // A pair is accepted at the end of phase 1 into the pair register and
  // reaches the store two rounds later. Each stage register is loaded once a
  // round, in a fixed phase:
  //
  //   cycle  phase  stage
  //   1      2      frame count, luma terms, x * y digit 0
  //   2      3      luma, x * y digit 1
  //   3      4      guide, x * y digit 2
  //   4      0      x * y digit 3
  //   5      1      x * y digit 4, products
  //   6      2      w * p digit 0
  //   7      3      w * p digit 1
  //   8      4      w * p digit 2, update fields
  //   9      0      increment of bin b
  //   10     1      increment of bin b + 1
  //
  // While the store holds, every stage stops for whole rounds, so each stage
  // keeps its phase. The pair ports feed only the pair register and the first
  // digit, so the frame count waits for cycle 1.

  localparam int GUIDE_LAST = 64 * (GUIDE_BINS - 1) - 1;
  localparam logic [13:0] UNIT_PRODUCT = 14'd16352;    // rnd(1023 * 1023, 6)

  // Channels 0 to 5 are R, G, B, R', G', B', and 6 is the constant 1023.
  function automatic int left_channel(input int moment);
    case (moment)
      0, 1, 2, 3, 10, 11, 12: return 0;
      4, 5, 6, 13, 14, 15: return 1;
      7, 8, 16, 17, 18: return 2;
      19: return 3;
      20: return 4;
      21: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic int right_channel(input int moment);
    case (moment)
      0: return 0;
      1, 4: return 1;
      2, 5, 7: return 2;
      10, 13, 16: return 3;
      11, 14, 17: return 4;
      12, 15, 18: return 5;
      default: return 6;
    endcase
  endfunction

  logic [4:0]            phase;
  logic                  frozen;
  logic                  advance;
  logic                  seeking;
  logic                  counting;
  logic                  pair_ready;
  logic                  pair_taken;
  logic                  pair_first;
  logic [59:0]           pair_data;
  logic                  frame_pair;
  logic [5:0]            cell_x;
  logic [3:0]            grid_x;
  logic [5:0]            cell_y;
  logic [3:0]            grid_y;
  logic                  cell_x_last;
  logic                  grid_x_last;
  logic                  cell_y_last;
  logic                  grid_y_last;
  logic [6:0]            cell_x_end;
  logic [4:0]            grid_x_end;
  logic [6:0]            cell_y_end;
  logic [3:0]            grid_y_end;
  logic                  band_end;
  logic                  frame_end;

  logic                  input_valid;
  logic [3:0]            input_column;
  logic [3:0]            input_row;
  logic                  input_band_end;
  logic                  input_frame_end;
  logic [5:0][9:0]       channel;
  logic [5:0][1:0]       digit;

  logic [16:0]           luma_red;
  logic [17:0]           luma_green;
  logic [14:0]           luma_blue;
  logic [17:0]           luma_sum;
  logic [9:0]            luma;
  logic [12:0]           guide_sum;
  logic [8:0]            guide_raw;
  logic [2:0]            guide_bin;
  logic [5:0]            guide_weight;
  logic [1:0]            weight_digit;

  logic                  product_valid;
  logic [3:0]            product_column;
  logic [2:0]            product_bin;
  logic [3:0]            product_row;
  logic                  product_band_end;
  logic                  product_frame_end;
  logic [21:0][13:0]     product;

  // ROUND
  // The splatter keeps its own copy of the round phase, registered from the
  // store's, so the store's register does not drive the splatter's selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'b00001;
    end else begin
      phase <= {round_phase[3:0], round_phase[4]};
    end
  end

  // The store raises its hold at the end of phase 3, so the stages finish the
  // round and stop at the next round boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (phase[4]) begin
      frozen <= store_hold;
    end
  end

  assign advance = !frozen;

  // PAIR REGISTER
  // The pair ports arrive late in the cycle, so they go straight into
  // registers. The data is loaded in every ready slot, taken or not, because
  // only the taken flag reaches the frame count.
  assign pair_tready = pair_ready & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_taken <= 1'b0;
    end else begin
      pair_taken <= pair_tvalid & pair_ready;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= pair_tuser;
    if (pair_ready) begin
      pair_data <= pair_tdata;
    end
  end

  // PAIR COUNTING
  assign frame_pair = pair_taken & (counting | (seeking & pair_first));

  // The last counts are registered when the pass starts, so the counters
  // compare against flops and not against the configuration minus one.
  always_ff @(posedge clk) begin
    if (lowres_start) begin
      cell_x_end <= cfg_cell_w - 7'd1;
      grid_x_end <= cfg_grid_cols - 5'd1;
      cell_y_end <= cfg_cell_h - 7'd1;
      grid_y_end <= cfg_grid_rows - 4'd1;
    end
  end

  assign cell_x_last = {1'b0, cell_x} == cell_x_end;
  assign grid_x_last = {1'b0, grid_x} == grid_x_end;
  assign cell_y_last = {1'b0, cell_y} == cell_y_end;
  assign grid_y_last = grid_y == grid_y_end;
  assign band_end = cell_x_last & grid_x_last & cell_y_last;
  assign frame_end = band_end & grid_y_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeking <= 1'b0;
      counting <= 1'b0;
      cell_x <= 6'd0;
      grid_x <= 4'd0;
      cell_y <= 6'd0;
      grid_y <= 4'd0;
    end else if (lowres_start) begin
      seeking <= 1'b1;
      counting <= 1'b0;
      cell_x <= 6'd0;
      grid_x <= 4'd0;
      cell_y <= 6'd0;
      grid_y <= 4'd0;
    end else if (frame_pair) begin
      seeking <= 1'b0;
      counting <= !frame_end;
      if (!cell_x_last) begin
        cell_x <= cell_x + 6'd1;
      end else begin
        cell_x <= 6'd0;
        if (!grid_x_last) begin
          grid_x <= grid_x + 4'd1;
        end else begin
          grid_x <= 4'd0;
          if (!cell_y_last) begin
            cell_y <= cell_y + 6'd1;
          end else begin
            cell_y <= 6'd0;
            grid_y <= grid_y + 4'd1;
          end
        end
      end
    end
  end

  // PAIR READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= phase[0] && advance && !store_hold && (seeking || counting);
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (advance && phase[2]) begin
      input_valid <= frame_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pair) begin
      input_column <= grid_x;
      input_row <= grid_y;
      input_band_end <= band_end;
      input_frame_end <= frame_end;
    end
  end

  assign channel = pair_data;

  // LUMA AND GUIDE
  always_ff @(posedge clk) begin
    if (advance && phase[2]) begin
      luma_red <= {1'b0, channel[0], 6'd0} + {4'd0, channel[0], 3'd0} + {5'd0, channel[0], 2'd0} + {7'd0, channel[0]};
      luma_green <= {1'b0, channel[1], 7'd0} + {4'd0, channel[1], 4'd0} + {6'd0, channel[1], 2'd0} + {7'd0, channel[1], 1'b0};
      luma_blue <= {1'b0, channel[2], 4'd0} + {2'd0, channel[2], 3'd0} + {3'd0, channel[2], 2'd0} + {5'd0, channel[2]};
    end
  end

  assign luma_sum = {1'b0, luma_red} + luma_green + {3'd0, luma_blue} + 18'd128;

  always_ff @(posedge clk) begin
    if (advance && phase[3]) begin
      luma <= luma_sum[17:8];
    end
  end

  assign guide_sum = 13'(luma) * 13'(GUIDE_BINS - 1) + 13'd8;
  assign guide_raw = guide_sum[12:4];

  always_ff @(posedge clk) begin
    if (advance && phase[4]) begin
      if (guide_raw > 9'(GUIDE_LAST)) begin
        guide_bin <= 3'(GUIDE_LAST >> 6);
        guide_weight <= 6'(GUIDE_LAST);
      end else begin
        guide_bin <= guide_raw[8:6];
        guide_weight <= guide_raw[5:0];
      end
    end
  end

  // PRODUCTS
  // x * y is formed two bits of y a cycle, starting from the rounding offset
  // 32. The low two bits of each step are final, and only those of step 3 and
  // the last sum reach the rounded product.

  // Each digit is registered in the phase before its step, to keep the select
  // off the adders. The first digit is taken from the port in the ready slot,
  // through a single select like the load enable of the pair register.
  for (genvar c = 0; c < 6; c++) begin : g_digit
    logic [1:0] later_digit;

    assign later_digit = ({2{phase[2]}} & channel[c][3:2])
                       | ({2{phase[3]}} & channel[c][5:4])
                       | ({2{phase[4]}} & channel[c][7:6])
                       | ({2{phase[0]}} & channel[c][9:8]);

    always_ff @(posedge clk) begin
      if (advance) begin
        digit[c] <= phase[1] ? pair_tdata[10*c +: 2] : later_digit;
      end
    end
  end

  for (genvar k = 0; k < 22; k++) begin : g_product
    localparam int LEFT = left_channel(k);
    localparam int RIGHT = right_channel(k);

    if (LEFT == 6) begin : g_unit
      assign product[k] = UNIT_PRODUCT;
    end else if (RIGHT == 6) begin : g_scaled
      logic [19:0] scaled;
      logic [13:0] value;

      assign scaled = {channel[LEFT], 10'd0} - {10'd0, channel[LEFT]} + 20'd32;
      assign product[k] = value;

      always_ff @(posedge clk) begin
        if (advance && phase[1]) begin
          value <= scaled[19:6];
        end
      end
    end else begin : g_serial
      logic [12:0] partial;
      logic [10:0] high;
      logic [1:0]  low;
      logic [13:0] value;

      // The rounding offset is loaded into the high part at the end of the
      // last step, so the phase select stays off the adder.
      assign partial = {2'd0, high}
                     + ({3'd0, channel[LEFT]} & {13{digit[RIGHT][0]}})
                     + ({2'd0, channel[LEFT], 1'b0} & {13{digit[RIGHT][1]}});
      assign product[k] = value;

      always_ff @(posedge clk) begin
        if (advance) begin
          high <= phase[1] ? 11'd32 : partial[12:2];
          if (phase[0]) begin
            low <= partial[1:0];
          end
          if (phase[1]) begin
            value <= {partial[11:0], low};
          end
        end
      end
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance && phase[1]) begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase[1] && input_valid) begin
      product_column <= input_column;
      product_bin <= guide_bin;
      product_row <= input_row;
      product_band_end <= input_band_end;
      product_frame_end <= input_frame_end;
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (phase[4]) begin
      update_valid <= product_valid && !store_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[4] && product_valid && !store_hold) begin
      update_column <= product_column;
      update_bin <= product_bin;
      update_row <= product_row;
      update_band_end <= product_band_end;
      update_frame_end <= product_frame_end;
    end
  end

  // WEIGHTED INCREMENTS
  // w * p is formed two bits of w a cycle, least significant first, and the
  // bits shifted out of each step are final. Bin b then takes 64 p - w p and
  // bin b + 1 takes w p. The high part is cleared at the end of phase 1,
  // after its last use, so the first step needs no select on the adder.
  always_ff @(posedge clk) begin
    if (advance) begin
      weight_digit <= ({2{phase[1]}} & guide_weight[1:0])
                    | ({2{phase[2]}} & guide_weight[3:2])
                    | ({2{phase[3]}} & guide_weight[5:4]);
    end
  end

  for (genvar k = 0; k < 22; k++) begin : g_weight
    logic [15:0] step;
    logic [15:0] weighted_high;
    logic [3:0]  weighted_low;
    logic [19:0] weighted;
    logic [19:0] increment;

    assign step = {2'd0, weighted_high[15:2]}
                + ({2'd0, product[k]} & {16{weight_digit[0]}})
                + ({1'b0, product[k], 1'b0} & {16{weight_digit[1]}});
    assign weighted = {weighted_high, weighted_low};
    assign update_increment[20*k +: 20] = increment;

    always_ff @(posedge clk) begin
      if (advance && phase[1]) begin
        weighted_high <= 16'd0;
      end
      if (advance && (phase[2] || phase[3] || phase[4])) begin
        weighted_high <= step;
        weighted_low <= {weighted_high[1:0], weighted_low[3:2]};
      end
      if (update_valid && phase[0]) begin
        increment <= {product[k], 6'd0} - weighted;
      end
      if (update_valid && phase[1]) begin
        increment <= weighted;
      end
    end
  end

endmodule
