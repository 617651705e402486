`timescale 1ns / 1ps

module bgu_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_GRID = 12'h020;
  localparam logic [11:0] ADDR_CELL = 12'h024;
  localparam logic [11:0] ADDR_FCELL = 12'h028;
  localparam logic [11:0] ADDR_X_RECIP = 12'h02C;
  localparam logic [11:0] ADDR_Y_RECIP = 12'h030;
  localparam logic [11:0] ADDR_LAMBDA = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4247_5501;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ABORTED = 32'h2;
  localparam logic [31:0] START = 32'h1;

  localparam logic [31:0] GRID_RESET = 32'h0000_0910;
  localparam logic [31:0] CELL_RESET = 32'h003C_003C;
  localparam logic [31:0] FCELL_RESET = 32'h00F0_00F0;
  localparam logic [31:0] RECIP_RESET = 32'd34953;
  localparam logic [31:0] LAMBDA_RESET = 32'd4096;

  localparam logic [31:0] GRID_MASK = 32'h0000_0F1F;
  localparam logic [31:0] CELL_MASK = 32'h007F_007F;
  localparam logic [31:0] FCELL_MASK = 32'h03FF_03FF;
  localparam logic [31:0] RECIP_MASK = 32'h0003_FFFF;
  localparam logic [31:0] Y_RECIP_MASK = 32'h00FF_FFFF;     // FH down to 1 needs 2^23
  localparam logic [31:0] LAMBDA_MASK = 32'h00FF_FFFF;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // LIMITS
  localparam int MAX_PAIRS = 1 << 16;
  localparam int MAX_PIXELS = 1 << 17;
  localparam int HOLD_LIMIT = 20;
  localparam int LATENCY_LIMIT = 20;
  localparam int PAIR_ROUND = 5;
  localparam int MAX_FAILURES = 3;
  localparam int MAX_OPS = 8;
  localparam int POLL_LIMIT = 400;
  localparam int RELEASE_EDGES = 4;
  localparam int RELEASE_WAITS = 3;           // data phase of the first transfer after hresetn
  localparam int GUIDE_BINS = 6;               // the build's bin count, for which the cases were written
  localparam int WIDE_COLUMNS = 9;
  localparam int WIDE_CELL_WIDTH = 64;
  localparam int WIDE_FCELL_HEIGHT = 2;
  localparam logic [63:0] BLACK_PAIR = 64'h0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;        // keeps hclk edges off the clk grid at the start
  localparam real AHB_DRIVE_NS = 0.2;

  // CLOCKS AND RESETS
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic armed = 1'b0;                          // checks start once both resets have acted

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  // PORTS
  logic pair_tvalid = 1'b0;
  logic pair_tready;
  logic [59:0] pair_tdata = '0;
  logic pair_tlast = 1'b0;
  logic pair_tuser = 1'b0;
  logic pixel_tvalid = 1'b0;
  logic pixel_tready;
  logic [29:0] pixel_tdata = '0;
  logic pixel_tlast = 1'b0;
  logic pixel_tuser = 1'b0;
  logic sliced_tvalid;
  logic sliced_tready = 1'b1;
  logic [29:0] sliced_tdata;
  logic sliced_tlast;
  logic sliced_tuser;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // OTHER SLAVE
  // Transfers with hsel low go to a second slave that inserts other_waits wait
  // states. The bus ready is its own in those data phases and the block's otherwise.
  int other_waits = 0;
  int other_left = 0;

  always @(posedge hclk) begin : other_slave
    if (!hresetn) other_left <= 0;
    else if (other_left > 0) other_left <= other_left - 1;
    else if (hready && !hsel && htrans[1]) other_left <= other_waits;
  end

  assign hready = (other_left > 0) ? 1'b0 : hreadyout;

  bgu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pair_tvalid(pair_tvalid),
    .pair_tready(pair_tready),
    .pair_tdata(pair_tdata),
    .pair_tlast(pair_tlast),
    .pair_tuser(pair_tuser),
    .pixel_tvalid(pixel_tvalid),
    .pixel_tready(pixel_tready),
    .pixel_tdata(pixel_tdata),
    .pixel_tlast(pixel_tlast),
    .pixel_tuser(pixel_tuser),
    .sliced_tvalid(sliced_tvalid),
    .sliced_tready(sliced_tready),
    .sliced_tdata(sliced_tdata),
    .sliced_tlast(sliced_tlast),
    .sliced_tuser(sliced_tuser),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "flat";
  string case_name = "";
  int unsigned seed = 1;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 1000000;
  real figure_flat_pair_clocks = -1.0;
  real figure_slice_pixel_clocks = -1.0;
  int figure_slice_latency = -1;
  int figure_stall_cycles = -1;

  bit finished = 1'b0;

  // A failure seen after the verdict, in the same time step, is still printed last.
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (figure_flat_pair_clocks >= 0.0) $display("FIGURE flat_pair_clocks %0.2f", figure_flat_pair_clocks);
    if (figure_slice_pixel_clocks >= 0.0) $display("FIGURE slice_pixel_clocks %0.2f", figure_slice_pixel_clocks);
    if (figure_slice_latency >= 0) $display("FIGURE slice_latency_cycles %0d", figure_slice_latency);
    if (figure_stall_cycles >= 0) $display("FIGURE shortband_stall_cycles %0d", figure_stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    $display("largest hold %0d pixels, longest latency %0d cycles", hold_longest, latency_longest);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed in %s", failures, test_name);
    $finish(0);
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, reason);
    if (failures >= MAX_FAILURES) finish_run();
  endfunction

  function automatic void fatal(input string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, reason);
    finish_run();
  endfunction

  // RANDOM NUMBERS
  // Own xorshift generator, so that a run does not depend on how the simulator seeds $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // CASE DATA
  logic [63:0] reg_words[8];
  logic [63:0] pair_mem[MAX_PAIRS];
  logic [31:0] pixel_mem[MAX_PIXELS];
  logic [31:0] sliced_mem[MAX_PIXELS];
  int grid_cols = 0;
  int grid_rows = 0;
  int cell_w = 0;
  int cell_h = 0;
  int fcell_w = 0;
  int fcell_h = 0;
  int pairs_total = 0;
  int pair_row = 0;
  int pixels_total = 0;
  int pixel_row = 0;

  function automatic bit length_wrong(input string file, input int words, input int limit, input bit last_missing,
                                      input bit beyond_present);
    if (last_missing) fatal($sformatf("%s holds fewer than %0d words", file, words));
    else if (words < limit && beyond_present) fatal($sformatf("%s holds more than %0d words", file, words));
    return last_missing || (words < limit && beyond_present);
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (reg_words[i]) reg_words[i] = '1;
    foreach (pair_mem[i]) pair_mem[i] = '1;
    foreach (pixel_mem[i]) pixel_mem[i] = '1;
    foreach (sliced_mem[i]) sliced_mem[i] = '1;

    $readmemh({folder, "regs.hex"}, reg_words);
    if (length_wrong({folder, "regs.hex"}, 6, 8, reg_words[5][63], !reg_words[6][63])) return;
    grid_cols = int'(reg_words[0][4:0]);
    grid_rows = int'(reg_words[0][11:8]);
    cell_w = int'(reg_words[1][6:0]);
    cell_h = int'(reg_words[1][22:16]);
    fcell_w = int'(reg_words[2][9:0]);
    fcell_h = int'(reg_words[2][25:16]);
    pair_row = grid_cols * cell_w;
    pairs_total = pair_row * grid_rows * cell_h;
    pixel_row = grid_cols * fcell_w;
    pixels_total = pixel_row * grid_rows * fcell_h;
    if (pairs_total < 2 || pairs_total >= MAX_PAIRS || pixels_total < 2 || pixels_total >= MAX_PIXELS) begin
      fatal($sformatf("case %s has %0d pairs and %0d pixels", case_name, pairs_total, pixels_total));
      return;
    end

    $readmemh({folder, "pairs.hex"}, pair_mem);
    if (length_wrong({folder, "pairs.hex"}, pairs_total, MAX_PAIRS, pair_mem[pairs_total - 1][63],
                     !pair_mem[pairs_total][63])) return;
    $readmemh({folder, "pixels.hex"}, pixel_mem);
    if (length_wrong({folder, "pixels.hex"}, pixels_total, MAX_PIXELS, pixel_mem[pixels_total - 1][31],
                     !pixel_mem[pixels_total][31])) return;
    $readmemh({folder, "sliced.hex"}, sliced_mem);
    if (length_wrong({folder, "sliced.hex"}, pixels_total, MAX_PIXELS, sliced_mem[pixels_total - 1][31],
                     !sliced_mem[pixels_total][31])) return;

    $display("case %s: %0d x %0d cells of %0d x %0d pairs and %0d x %0d pixels, %0d pairs, %0d pixels",
             case_name, grid_cols, grid_rows, cell_w, cell_h, fcell_w, fcell_h, pairs_total, pixels_total);
  endtask

  // SOURCE AND SINK SETTINGS
  int pair_gap_percent = 0;
  int pixel_gap_percent = 0;
  int stall_percent = 0;                       // chance that sliced_tready starts a stall
  int stall_longest = 0;
  bit scramble = 1'b0;                         // noise on ignored fields and on tuser inside a frame

  // PAIR SOURCE
  // The source plays frames back to back from its position, so after a core reset it
  // keeps offering the rest of the old frame ahead of the next one.
  int pair_index = 0;
  int pair_remaining = 0;

  always @(posedge clk) begin : pair_source
    if (pair_tvalid && pair_tready) begin
      pair_remaining--;
      pair_index = (pair_index + 1 == pairs_total) ? 0 : pair_index + 1;
    end

    // a pair on offer stays until it is taken
    if (!pair_tvalid || pair_tready) begin
      if (pair_remaining > 0 && !(pair_gap_percent > 0 && chance(pair_gap_percent))) begin
        pair_tvalid <= 1'b1;
        pair_tdata <= pair_mem[pair_index][59:0];
        pair_tuser <= (pair_index == 0) || (scramble && chance(5));
        pair_tlast <= scramble ? chance(50) : ((pair_index + 1) % pair_row == 0);
      end else begin
        pair_tvalid <= 1'b0;
        if (scramble) begin
          pair_tdata <= {next_random(), next_random()};
          pair_tuser <= chance(50);
          pair_tlast <= chance(50);
        end
      end
    end
  end

  // PIXEL SOURCE
  int pixel_index = 0;
  int pixel_remaining = 0;

  always @(posedge clk) begin : pixel_source
    if (pixel_tvalid && pixel_tready) begin
      pixel_remaining--;
      pixel_index = (pixel_index + 1 == pixels_total) ? 0 : pixel_index + 1;
    end

    if (!pixel_tvalid || pixel_tready) begin
      if (pixel_remaining > 0 && !(pixel_gap_percent > 0 && chance(pixel_gap_percent))) begin
        pixel_tvalid <= 1'b1;
        pixel_tdata <= pixel_mem[pixel_index][29:0];
        pixel_tuser <= (pixel_index == 0) || (scramble && chance(5));
        pixel_tlast <= scramble ? chance(50) : ((pixel_index + 1) % pixel_row == 0);
      end else begin
        pixel_tvalid <= 1'b0;
        if (scramble) begin
          pixel_tdata <= next_random();
          pixel_tuser <= chance(50);
          pixel_tlast <= chance(50);
        end
      end
    end
  end

  task automatic queue_pairs();
    pair_remaining += pairs_total;
  endtask

  task automatic queue_pixels();
    pixel_remaining += pixels_total;
  endtask

  // SLICED SINK
  int stall_left = 0;

  always @(posedge clk) begin : sliced_sink
    if (stall_left > 0) begin
      stall_left--;
      sliced_tready <= 1'b0;
    end else if (stall_percent > 0 && chance(stall_percent)) begin
      stall_left = int'(next_random() % stall_longest);
      sliced_tready <= 1'b0;
    end else begin
      sliced_tready <= 1'b1;
    end
  end

  // STREAM MONITOR
  // The bench's view of the frame: a START accepted on the bus opens the low-resolution
  // pass, the frame's last pair opens the slice pass, and DONE or a core reset ends it.
  typedef enum int {FRAME_IDLE, FRAME_LOWRES, FRAME_SLICE, FRAME_DRAIN, FRAME_END} frame_state_t;

  frame_state_t frame_state = FRAME_IDLE;
  bit pair_counting = 1'b0;
  int pair_count = 0;
  int pair_discards = 0;
  bit pair_seen = 1'b0;
  longint pair_previous_cycle = 0;
  longint pair_first_cycle = 0;
  longint pair_last_cycle = 0;
  longint pair_gap_longest = 0;
  bit pixel_counting = 1'b0;
  int pixel_count = 0;
  int pixel_discards = 0;
  longint pixel_first_cycle = 0;
  longint pixel_last_cycle = 0;
  int sliced_count = 0;
  longint ready_run_start = 0;
  longint latency_longest = 0;
  int hold_longest = 0;
  int in_cycle[MAX_PIXELS];

  always @(posedge clk) begin : stream_monitor
    logic [29:0] expected;
    bit expected_user;
    bit expected_last;
    longint latency;
    longint since;

    cycle++;
    if (cycle > watchdog_cycles) fatal($sformatf("watchdog: %0d clk cycles, state %s", cycle, frame_state.name()));

    // readies and valid against the frame state
    if (armed && rst_n) begin
      if (frame_state == FRAME_IDLE && (pair_tready || pixel_tready || sliced_tvalid))
        fail($sformatf("outside a frame: pair_tready %b pixel_tready %b sliced_tvalid %b",
                       pair_tready, pixel_tready, sliced_tvalid));
      if (pair_tready && (frame_state == FRAME_DRAIN || frame_state == FRAME_END
                          || (frame_state == FRAME_SLICE && (pixel_counting || pixel_discards > 0))))
        fail("pair_tready high in the slice pass");
      if (pixel_tready && frame_state == FRAME_LOWRES)
        fail($sformatf("pixel_tready high in the low-resolution pass, %0d of %0d pairs taken", pair_count,
                       pairs_total));
      if (sliced_tvalid && sliced_count >= pixel_count)
        fail($sformatf("sliced_tvalid high with no pixel held (%0d in, %0d out)", pixel_count, sliced_count));
    end

    if (!rst_n) begin
      frame_state = FRAME_IDLE;
      pair_counting = 1'b0;
      pixel_counting = 1'b0;
      pair_seen = 1'b0;
      pixel_count = 0;
      sliced_count = 0;
    end else begin
      // sliced output first, so an output never matches a pixel taken at the same edge
      if (sliced_tvalid && sliced_tready && sliced_count < pixel_count) begin
        expected = sliced_mem[sliced_count][29:0];
        expected_user = (sliced_count == 0);
        expected_last = ((sliced_count + 1) % pixel_row == 0);
        if (sliced_tdata !== expected)
          fail($sformatf("sliced pixel %0d (x %0d, y %0d): expected %h, seen %h", sliced_count,
                         sliced_count % pixel_row, sliced_count / pixel_row, expected, sliced_tdata));
        if (sliced_tuser !== expected_user || sliced_tlast !== expected_last)
          fail($sformatf("sliced pixel %0d: tuser %b tlast %b, expected %b %b", sliced_count, sliced_tuser,
                         sliced_tlast, expected_user, expected_last));
        latency = cycle - in_cycle[sliced_count];
        since = (ready_run_start > in_cycle[sliced_count]) ? ready_run_start : in_cycle[sliced_count];
        if (cycle - since > LATENCY_LIMIT)
          fail($sformatf("sliced pixel %0d left %0d cycles after it was taken, %0d after the output stall ended",
                         sliced_count, latency, cycle - since));
        if (latency > latency_longest) latency_longest = latency;
        sliced_count++;
        if (sliced_count == pixels_total) frame_state = FRAME_END;
      end

      // pairs
      if (pair_tvalid && pair_tready) begin
        if (pair_seen && cycle - pair_previous_cycle < PAIR_ROUND)
          fail($sformatf("pairs taken %0d cycles apart", cycle - pair_previous_cycle));
        pair_seen = 1'b1;
        pair_previous_cycle = cycle;
        if (frame_state != FRAME_LOWRES) begin
          fail($sformatf("pair taken outside the low-resolution pass (state %s)", frame_state.name()));
        end else if (!pair_counting) begin
          if (pair_tuser) begin
            pair_counting = 1'b1;
            pair_count = 1;
            pair_first_cycle = cycle;
            pair_gap_longest = 0;
          end else begin
            pair_discards++;
          end
        end else begin
          if (cycle - pair_last_cycle > pair_gap_longest) pair_gap_longest = cycle - pair_last_cycle;
          pair_count++;
        end
        pair_last_cycle = cycle;
        if (pair_counting && pair_count == pairs_total) begin
          pair_counting = 1'b0;
          frame_state = FRAME_SLICE;
          pixel_count = 0;
          pixel_discards = 0;
          sliced_count = 0;
        end
      end

      // pixels
      if (pixel_tvalid && pixel_tready) begin
        if (frame_state != FRAME_SLICE) begin
          fail($sformatf("pixel taken outside the slice pass (state %s)", frame_state.name()));
        end else if (!pixel_counting && !pixel_tuser) begin
          pixel_discards++;
        end else begin
          if (!pixel_counting) pixel_first_cycle = cycle;
          pixel_counting = 1'b1;
          in_cycle[pixel_count] = int'(cycle);
          pixel_count++;
          pixel_last_cycle = cycle;
          if (pixel_count == pixels_total) begin
            pixel_counting = 1'b0;
            frame_state = FRAME_DRAIN;
          end
        end
      end

      if (pixel_count - sliced_count > hold_longest) hold_longest = pixel_count - sliced_count;
      if (pixel_count - sliced_count > HOLD_LIMIT)
        fail($sformatf("the block holds %0d pixels", pixel_count - sliced_count));
    end

    if (!sliced_tready) ready_run_start = cycle + 1;
  end

  // STREAM ASSERTIONS
  sliced_held: assert property (@(posedge clk) disable iff (!rst_n || !armed)
      sliced_tvalid && !sliced_tready |=> sliced_tvalid && $stable(sliced_tdata) && $stable(sliced_tuser)
                                          && $stable(sliced_tlast))
    else fail("sliced_tvalid fell or its payload changed before sliced_tready");

  core_reset_quiet: assert property (@(posedge clk) disable iff (!armed)
      !rst_n |-> !(pair_tvalid && pair_tready) && !(pixel_tvalid && pixel_tready)
                 && !(sliced_tvalid && sliced_tready) && !pair_tready && !pixel_tready && !sliced_tvalid)
    else fail($sformatf("rst_n low: pair_tready %b pixel_tready %b sliced_tvalid %b", pair_tready, pixel_tready,
                        sliced_tvalid));

  // AHB-LITE MASTER
  // Transfers are queued with op_add and issued back to back by ahb_run, which
  // pipelines each address phase into the previous data phase. The master checks
  // every response and every expected read value itself.
  bit op_write[MAX_OPS];
  logic [11:0] op_addr[MAX_OPS];
  logic [31:0] op_data[MAX_OPS];
  bit op_expect_error[MAX_OPS];
  bit op_check[MAX_OPS];
  logic [31:0] op_expected[MAX_OPS];
  logic [2:0] op_size[MAX_OPS];
  logic [1:0] op_trans[MAX_OPS];
  bit op_select[MAX_OPS];
  logic [31:0] result_data[MAX_OPS];
  bit result_error[MAX_OPS];
  int op_count = 0;
  bit ahb_data_phase = 1'b0;
  int ahb_waits_longest = 0;

  function automatic void op_add(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input bit expect_error = 1'b0, input bit check = 1'b0,
                                 input logic [31:0] expected = 32'h0, input logic [2:0] size = WORD,
                                 input logic [1:0] trans = NONSEQ, input bit select = 1'b1);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_data[op_count] = data;
    op_expect_error[op_count] = expect_error;
    op_check[op_count] = check;
    op_expected[op_count] = expected;
    op_size[op_count] = size;
    op_trans[op_count] = trans;
    op_select[op_count] = select;
    op_count++;
  endfunction

  function automatic void op_write_word(input logic [11:0] addr, input logic [31:0] data,
                                        input bit expect_error = 1'b0);
    op_add(1'b1, addr, data, expect_error);
  endfunction

  function automatic void op_read_word(input logic [11:0] addr, input logic [31:0] expected);
    op_add(1'b0, addr, 32'h0, 1'b0, 1'b1, expected);
  endfunction

  // Writes whose response depends on their data take one wait state, because the
  // response leaves from a flip-flop and hwdata arrives only in the data phase.
  function automatic int data_waits(input int index);
    if (!op_select[index]) return (op_trans[index] == NONSEQ) ? other_waits : 0;
    if (op_write[index] && op_size[index] == WORD
        && (op_addr[index] == ADDR_CTRL || op_addr[index] == ADDR_GRID || op_addr[index] == ADDR_CELL
            || op_addr[index] == ADDR_FCELL))
      return 1;
    return 0;
  endfunction

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic void check_result(input int index, input string what);
    if (result_error[index] != op_expect_error[index])
      fail($sformatf("%s: %s 0x%03h (data %h, hsize %0d) got %s, expected %s", what,
                     op_write[index] ? "write to" : "read of", op_addr[index], op_data[index], op_size[index],
                     response_name(result_error[index]), response_name(op_expect_error[index])));
    else if (op_check[index] && result_data[index] !== op_expected[index])
      fail($sformatf("%s: 0x%03h reads %h, expected %h", what, op_addr[index], result_data[index],
                     op_expected[index]));
  endfunction

  // A transfer taken within RELEASE_EDGES of hresetn rising may wait for the internal reset.
  int hclk_since_release = 0;
  int hclk_in_reset = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_since_release = 0;
      hclk_in_reset++;
    end else begin
      hclk_since_release++;
      hclk_in_reset = 0;
    end
  end

  // The master drives AHB_DRIVE_NS after each hclk edge and samples at the edge. With
  // start_now it drives at once, which the caller uses only at that point after an
  // edge. It belongs to the fabric domain, so hresetn abandons whatever is in flight.
  event ahb_go;
  event ahb_done;
  string ahb_what = "";
  bit ahb_start_now = 1'b0;
  bit ahb_allow_wait = 1'b0;
  bit ahb_abort_allowed = 1'b0;
  bit ahb_aborted = 1'b0;

  initial begin : ahb_master
    int issued;
    int completed;
    int current;
    int waits;
    bit error_first;
    bit taken;
    bit early;
    early = 1'b0;
    forever begin
      @(ahb_go);
      issued = 0;
      completed = 0;
      current = 0;
      waits = 0;
      error_first = 1'b0;
      ahb_aborted = 1'b0;
      if (!ahb_start_now) begin
        @(posedge hclk);
        #(AHB_DRIVE_NS);
      end
      while (completed < op_count && !ahb_aborted) begin
        if (issued < op_count) begin
          hsel = op_select[issued];
          htrans = op_trans[issued];
          haddr = op_addr[issued];
          hwrite = op_write[issued];
          hsize = op_size[issued];
        end else begin
          hsel = 1'b0;
          htrans = IDLE;
        end

        @(posedge hclk);
        taken = 1'b0;
        if (!hresetn) begin
          ahb_data_phase = 1'b0;
          ahb_aborted = 1'b1;
          if (!ahb_abort_allowed) fail({ahb_what, ": transfer abandoned by hresetn"});
        end else begin
          // data phase
          if (ahb_data_phase) begin
            if (hready) begin
              result_data[current] = hrdata;
              result_error[current] = hresp;
              if (hresp && !error_first)
                fail($sformatf("ERROR response to 0x%03h without its first cycle", op_addr[current]));
              if (waits < data_waits(current) || (waits > data_waits(current) && !ahb_allow_wait && !early))
                fail($sformatf("%s: %0d wait states before %s on %s 0x%03h, expected %0d", ahb_what, waits,
                               response_name(hresp), op_write[current] ? "write to" : "read of", op_addr[current],
                               data_waits(current)));
              if (waits > ahb_waits_longest) ahb_waits_longest = waits;
              check_result(current, ahb_what);

              // a START taken opens the bench's frame
              if (!hresp && frame_state == FRAME_IDLE && op_write[current] && op_select[current]
                  && op_trans[current] == NONSEQ && op_addr[current] == ADDR_CTRL
                  && (op_data[current] & START) != 0) begin
                frame_state = FRAME_LOWRES;
                pair_count = 0;
                pair_counting = 1'b0;
                pair_discards = 0;
                pixel_count = 0;
                pixel_discards = 0;
                sliced_count = 0;
              end
              completed++;
              ahb_data_phase = 1'b0;
            end else if (hresp) begin
              error_first = 1'b1;
            end else begin
              waits++;
              if (waits > 32) fatal($sformatf("data phase of a transfer to 0x%03h never ended", op_addr[current]));
            end
          end

          // address phase taken at this edge
          taken = (issued < op_count) && hready;
          if (taken) begin
            current = issued;
            issued++;
            early = hclk_since_release <= RELEASE_EDGES;
            ahb_data_phase = 1'b1;
            waits = 0;
            error_first = 1'b0;
          end
        end

        #(AHB_DRIVE_NS);
        if (taken) hwdata = op_write[current] ? op_data[current] : next_random();
      end
      hsel = 1'b0;
      htrans = IDLE;
      op_count = 0;
      ->ahb_done;
    end
  end

  task automatic ahb_run(input string what, input bit start_now = 1'b0, input bit allow_wait = 1'b0,
                         input bit abort_allowed = 1'b0);
    ahb_what = what;
    ahb_start_now = start_now;
    ahb_allow_wait = allow_wait;
    ahb_abort_allowed = abort_allowed;
    ->ahb_go;
    @(ahb_done);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                           input string what);
    op_write_word(addr, data, expect_error);
    ahb_run(what);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    op_read_word(addr, expected);
    ahb_run(what);
  endtask

  // A write and a read of the same register in consecutive transfers.
  task automatic write_read(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                            input logic [31:0] expected, input string what);
    op_write_word(addr, data, expect_error);
    op_read_word(addr, expected);
    ahb_run(what);
  endtask

  task automatic read_status(output logic [31:0] data);
    op_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run("STATUS");
    data = result_data[0];
  endtask

  // irq comes from a flip-flop, so a change written at edge E shows at E+1.
  task automatic expect_irq_follows(input bit old_level, input bit new_level, input string what);
    @(posedge hclk);
    if (irq !== old_level) fail($sformatf("%s: irq %b one edge after the write, expected %b", what, irq, old_level));
    @(posedge hclk);
    if (irq !== new_level) fail($sformatf("%s: irq %b two edges after the write, expected %b", what, irq, new_level));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_status(data);
      reads++;
      if (reads > limit) fatal($sformatf("%s: STATUS still %h after %0d reads", what, data, reads));
    end while ((data & mask) != value);
  endtask

  // AHB ASSERTIONS
  // From the second edge of a fabric reset, so that every output flip-flop has seen it.
  fabric_reset_ready: assert property (@(posedge hclk) disable iff (!armed)
      !hresetn && hclk_in_reset > 0 |-> hreadyout && !hresp)
    else fail($sformatf("hresetn low: hreadyout %b hresp %b", hreadyout, hresp));

  error_first_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !armed)
      hresp && !hreadyout |=> hresp && hreadyout)
    else fail("first ERROR cycle not followed by hresp and hreadyout high");

  error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn || !armed)
      hresp && hreadyout |-> $past(hresp && !hreadyout))
    else fail("ERROR completed without its first cycle");

  response_in_data_phase: assert property (@(posedge hclk) disable iff (!hresetn || !armed)
      hresp || !hreadyout |-> ahb_data_phase)
    else fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));

  // READ DATA DURING ERROR
  logic read_phase = 1'b0;                     // a read of the block is in its data phase
  logic [31:0] read_last = '0;                 // data of the last read that completed with OKAY

  always @(posedge hclk) begin : error_read_data
    if (!hresetn) begin
      read_phase <= 1'b0;
      read_last <= '0;
    end else begin
      if (armed && hresp && hrdata !== read_last)
        fail($sformatf("hrdata %h during an ERROR response, expected %h from the last read", hrdata, read_last));
      if (read_phase && hready && !hresp) read_last <= hrdata;
      if (hready) read_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  // RESETS
  task automatic reset_both();
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.01;
    armed = 1'b1;
    repeat (6) @(posedge hclk);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    poll_status(BUSY | CORE_RESET, 32'h0, 20, "after both resets");
  endtask

  // Asserted 0.3 period after an edge, released after exactly `edges` rising edges.
  task automatic core_reset(input int edges);
    @(posedge clk);
    #(period_ns * 0.3);
    core_reset_now(edges);
  endtask

  task automatic core_reset_now(input int edges);
    rst_n = 1'b0;
    #0.01;
    if (pair_tready || pixel_tready || sliced_tvalid)
      fail($sformatf("10 ps after rst_n fell: pair_tready %b pixel_tready %b sliced_tvalid %b", pair_tready,
                     pixel_tready, sliced_tvalid));
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // FRAME STEPS
  // The steps of a frame run in their own process, so that their code exists once.
  typedef enum int {STEP_CONFIGURE, STEP_START, STEP_FINISH} step_t;

  event step_go;
  event step_done;
  step_t step_kind = STEP_CONFIGURE;
  string step_what = "";

  function automatic int frame_timeout_hclk();
    return (8 * pairs_total + 4 * pixels_total + 20000) / 2;
  endfunction

  task automatic wait_irq(input string what);
    int waited;
    waited = 0;
    while (!irq) begin
      @(posedge hclk);
      waited++;
      if (waited > frame_timeout_hclk())
        fatal($sformatf("%s: no interrupt; state %s with %0d of %0d pairs, %0d pixels in and %0d out", what,
                        frame_state.name(), pair_count, pairs_total, pixel_count, sliced_count));
    end
    if (frame_state != FRAME_END)
      fail($sformatf("%s: irq before the last sliced pixel (%0d of %0d out)", what, sliced_count, pixels_total));
  endtask

  initial begin : frame_steps
    logic [11:0] recip_addr;
    logic [31:0] recip;
    forever begin
      @(step_go);
      case (step_kind)
        STEP_CONFIGURE: begin
          write_read(ADDR_GRID, reg_words[0][31:0], 1'b0, reg_words[0][31:0] & GRID_MASK, "GRID");
          write_read(ADDR_CELL, reg_words[1][31:0], 1'b0, reg_words[1][31:0] & CELL_MASK, "CELL");
          write_read(ADDR_FCELL, reg_words[2][31:0], 1'b0, reg_words[2][31:0] & FCELL_MASK, "FCELL");
          write_read(ADDR_X_RECIP, reg_words[3][31:0], 1'b0, reg_words[3][31:0] & RECIP_MASK, "X_RECIP");
          write_read(ADDR_Y_RECIP, reg_words[4][31:0], 1'b0, reg_words[4][31:0] & Y_RECIP_MASK, "Y_RECIP");
          write_read(ADDR_LAMBDA, reg_words[5][31:0], 1'b0, reg_words[5][31:0] & LAMBDA_MASK, "LAMBDA");
        end

        // A wrong reciprocal goes in first and the right one in the transfer just ahead
        // of START, so a frame that ends bit-exact shows that the later write was captured.
        STEP_START: begin
          recip_addr = (grid_cols > 1) ? ADDR_X_RECIP : ADDR_Y_RECIP;
          recip = (grid_cols > 1) ? reg_words[3][31:0] : reg_words[4][31:0];
          ahb_write(recip_addr, recip >> 1, 1'b0, "reciprocal ahead of START");
          op_write_word(recip_addr, recip);
          op_write_word(ADDR_CTRL, START);
          ahb_run("START");
          if (frame_state != FRAME_LOWRES) fatal("START was not taken");
        end

        // DONE and ABORTED are enabled, and DONE is cleared again.
        STEP_FINISH: begin
          wait_irq(step_what);
          ahb_expect(ADDR_IRQ_STATUS, DONE, {step_what, ": IRQ_STATUS at the interrupt"});
          ahb_expect(ADDR_STATUS, 32'h0, {step_what, ": STATUS after DONE"});
          ahb_write(ADDR_IRQ_STATUS, DONE, 1'b0, {step_what, ": clear DONE"});
          expect_irq_follows(1'b1, 1'b0, {step_what, ": clear DONE"});
          ahb_expect(ADDR_IRQ_STATUS, 32'h0, {step_what, ": IRQ_STATUS after the clear"});
          frame_state = FRAME_IDLE;
        end
      endcase
      ->step_done;
    end
  end

  task automatic frame_step(input step_t kind, input string what = "");
    step_kind = kind;
    step_what = what;
    ->step_go;
    @(step_done);
  endtask

  task automatic run_frame(input string what);
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    frame_step(STEP_START);
    frame_step(STEP_FINISH, what);
  endtask

  // REGISTER ACCESSES
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit error;
    logic [31:0] expected;
  } access_t;

  access_t accesses[$];

  // A write is followed by a read of the same register in the next transfer.
  function automatic void access(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit error,
                                 input logic [31:0] expected);
    access_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.error = error;
    item.expected = expected;
    accesses.push_back(item);
  endfunction

  function automatic void reset_value_reads();
    access(1'b0, ADDR_ID, 32'h0, 1'b0, ID_VALUE);
    access(1'b0, ADDR_CTRL, 32'h0, 1'b0, 32'h0);
    access(1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0, 32'h0);
    access(1'b0, ADDR_GRID, 32'h0, 1'b0, GRID_RESET);
    access(1'b0, ADDR_CELL, 32'h0, 1'b0, CELL_RESET);
    access(1'b0, ADDR_FCELL, 32'h0, 1'b0, FCELL_RESET);
    access(1'b0, ADDR_X_RECIP, 32'h0, 1'b0, RECIP_RESET);
    access(1'b0, ADDR_Y_RECIP, 32'h0, 1'b0, RECIP_RESET);
    access(1'b0, ADDR_LAMBDA, 32'h0, 1'b0, LAMBDA_RESET);
  endfunction

  function automatic void register_checks();
    // reset values and unmapped reads
    reset_value_reads();
    access(1'b0, ADDR_STATUS, 32'h0, 1'b0, 32'h0);
    access(1'b0, ADDR_IRQ_ENABLE, 32'h0, 1'b0, 32'h0);
    access(1'b0, 12'h014, 32'h0, 1'b0, 32'h0);
    access(1'b0, 12'h01C, 32'h0, 1'b0, 32'h0);
    access(1'b0, 12'h038, 32'h0, 1'b0, 32'h0);
    access(1'b0, 12'hFFC, 32'h0, 1'b0, 32'h0);

    // field limits and unlisted bits
    access(1'b1, ADDR_GRID, 32'hFFFF_F1E1, 1'b0, 32'h0000_0101);
    access(1'b1, ADDR_GRID, 32'hFFFF_F9F0, 1'b0, 32'h0000_0910);
    access(1'b1, ADDR_CELL, 32'hFF81_FF81, 1'b0, 32'h0001_0001);
    access(1'b1, ADDR_CELL, 32'hFFC0_FFC0, 1'b0, 32'h0040_0040);
    access(1'b1, ADDR_FCELL, 32'hFC01_FC30, 1'b0, 32'h0001_0030);
    access(1'b1, ADDR_FCELL, 32'hFFFF_FFFF, 1'b0, 32'h03FF_03FF);
    access(1'b1, ADDR_X_RECIP, 32'hFFFF_FFFF, 1'b0, 32'h0003_FFFF);
    access(1'b1, ADDR_X_RECIP, 32'h0001_2345, 1'b0, 32'h0001_2345);
    access(1'b1, ADDR_Y_RECIP, 32'hFFFF_FFFF, 1'b0, 32'h00FF_FFFF);
    access(1'b1, ADDR_Y_RECIP, 32'h0002_1234, 1'b0, 32'h0002_1234);
    access(1'b1, ADDR_LAMBDA, 32'hFFFF_FFFF, 1'b0, 32'h00FF_FFFF);
    access(1'b1, ADDR_LAMBDA, 32'h0000_0000, 1'b0, 32'h0000_0000);
    access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, 32'h0000_0003);
    access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0000, 1'b0, 32'h0000_0000);

    // out-of-range fields
    access(1'b1, ADDR_GRID, 32'h0000_0305, 1'b0, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_0300, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_0311, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_031F, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_0005, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_0A05, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_GRID, 32'h0000_0F05, 1'b1, 32'h0000_0305);
    access(1'b1, ADDR_CELL, 32'h0020_0010, 1'b0, 32'h0020_0010);
    access(1'b1, ADDR_CELL, 32'h0020_0000, 1'b1, 32'h0020_0010);
    access(1'b1, ADDR_CELL, 32'h0020_0041, 1'b1, 32'h0020_0010);
    access(1'b1, ADDR_CELL, 32'h0020_007F, 1'b1, 32'h0020_0010);
    access(1'b1, ADDR_CELL, 32'h0000_0010, 1'b1, 32'h0020_0010);
    access(1'b1, ADDR_CELL, 32'h0041_0010, 1'b1, 32'h0020_0010);
    access(1'b1, ADDR_FCELL, 32'h0010_0100, 1'b0, 32'h0010_0100);
    access(1'b1, ADDR_FCELL, 32'h0010_0000, 1'b1, 32'h0010_0100);
    access(1'b1, ADDR_FCELL, 32'h0010_002F, 1'b1, 32'h0010_0100);
    access(1'b1, ADDR_FCELL, 32'h0000_0100, 1'b1, 32'h0010_0100);

    // read-only and unmapped writes
    access(1'b1, ADDR_ID, 32'h0000_0000, 1'b0, ID_VALUE);
    access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, 32'h0);
    access(1'b1, ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, 32'h0);
    access(1'b1, 12'h014, 32'hFFFF_FFFF, 1'b0, 32'h0);
    access(1'b1, 12'hFFC, 32'hFFFF_FFFF, 1'b0, 32'h0);
  endfunction

  // Configuration writes while a frame runs, each refused and read back unchanged.
  function automatic void busy_checks();
    access(1'b1, ADDR_CELL, 32'h0001_0001, 1'b1, reg_words[1][31:0] & CELL_MASK);
    access(1'b1, ADDR_FCELL, 32'h0001_0030, 1'b1, reg_words[2][31:0] & FCELL_MASK);
    access(1'b1, ADDR_X_RECIP, 32'h0000_0001, 1'b1, reg_words[3][31:0] & RECIP_MASK);
    access(1'b1, ADDR_Y_RECIP, 32'h0000_0001, 1'b1, reg_words[4][31:0] & Y_RECIP_MASK);
    access(1'b1, ADDR_LAMBDA, 32'h0000_0001, 1'b1, reg_words[5][31:0] & LAMBDA_MASK);
    access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0000, 1'b0, 32'h0000_0000);
  endfunction

  task automatic run_accesses(input string what);
    foreach (accesses[i]) begin
      if (accesses[i].write)
        write_read(accesses[i].addr, accesses[i].data, accesses[i].error, accesses[i].expected,
                   $sformatf("%s, access %0d", what, i));
      else
        ahb_expect(accesses[i].addr, accesses[i].expected, $sformatf("%s, access %0d", what, i));
    end
    accesses.delete();
  endtask

  // WIDE FLAT FRAME
  function automatic int guide_bin(input logic [29:0] rgb);
    int luma;
    int position;
    luma = (77 * int'(rgb[9:0]) + 150 * int'(rgb[19:10]) + 29 * int'(rgb[29:20]) + 128) >> 8;
    position = (luma * (GUIDE_BINS - 1) + 8) >> 4;
    if (position > 64 * (GUIDE_BINS - 1) - 1) position = 64 * (GUIDE_BINS - 1) - 1;
    return position >> 6;
  endfunction

  // Every cell of nine columns gets the flat case's pairs plus black pairs, which touch
  // only bins below the flat bin. Bins from the flat bin up then solve as in the flat case,
  // so a pixel whose guide bin is at least the flat bin must slice as it did there.
  // The black pairs close each row of a cell but fill the first rows of column 8. Later
  // rows end in column 8 and the next begins in column 0 in the same bin, at a moment
  // store address one bit away, while column 8 holds fewer flat pairs than column 0.
  function automatic void widen_flat_case();
    logic [63:0] flat_pair;
    int flat_bin;
    int black_per_cell;
    int pixels_before;
    int column;
    int position;
    int kept;
    bit black;

    flat_pair = pair_mem[0];
    for (int i = 1; i < pairs_total; i++) begin
      if (pair_mem[i] !== flat_pair) begin
        fatal($sformatf("case %s: pair %0d differs from pair 0", case_name, i));
        return;
      end
    end
    flat_bin = guide_bin(flat_pair[29:0]);
    if (guide_bin(BLACK_PAIR[29:0]) + 1 >= flat_bin || cell_w >= WIDE_CELL_WIDTH) begin
      fatal($sformatf("case %s: flat bin %0d and cell width %0d leave no room for black pairs", case_name, flat_bin,
                      cell_w));
      return;
    end

    // sizes and registers
    black_per_cell = (WIDE_CELL_WIDTH - cell_w) * cell_h;
    pixels_before = pixels_total;
    grid_cols = WIDE_COLUMNS;
    cell_w = WIDE_CELL_WIDTH;
    fcell_h = WIDE_FCELL_HEIGHT;
    reg_words[0][4:0] = 5'(grid_cols);
    reg_words[1][6:0] = 7'(cell_w);
    reg_words[2][25:16] = 10'(fcell_h);
    reg_words[4][31:0] = ((32'd1 << 23) + 32'(fcell_h / 2)) / 32'(fcell_h);
    pair_row = grid_cols * cell_w;
    pairs_total = pair_row * grid_rows * cell_h;
    pixel_row = grid_cols * fcell_w;
    pixels_total = pixel_row * grid_rows * fcell_h;
    if (pairs_total >= MAX_PAIRS) begin
      fatal($sformatf("case %s on %0d columns has %0d pairs", case_name, grid_cols, pairs_total));
      return;
    end

    // pairs
    for (int y = 0; y < grid_rows * cell_h; y++) begin
      for (int x = 0; x < pair_row; x++) begin
        column = x / cell_w;
        position = x % cell_w;
        if (column == WIDE_COLUMNS - 1) black = (y % cell_h) * cell_w + position < black_per_cell;
        else black = position >= cell_w - black_per_cell / cell_h;
        pair_mem[y * pair_row + x] = black ? BLACK_PAIR : flat_pair;
      end
    end

    // pixels that use only bins from the flat bin up, with their outputs
    kept = 0;
    for (int i = 0; i < pixels_before && kept < pixels_total; i++) begin
      if (guide_bin(pixel_mem[i][29:0]) >= flat_bin) begin
        pixel_mem[kept] = pixel_mem[i];
        sliced_mem[kept] = sliced_mem[i];
        kept++;
      end
    end
    if (kept < pixels_total) begin
      fatal($sformatf("case %s: %0d pixels at the flat bin or above, %0d needed", case_name, kept, pixels_total));
      return;
    end
    watchdog_cycles += 10 * (64'(6 * pairs_total) + 64'(2 * pixels_total) + 4000);
  endfunction

  // SCENARIOS
  task automatic test_frame();
    reset_both();
    ahb_write(ADDR_IRQ_ENABLE, DONE | ABORTED, 1'b0, "IRQ_ENABLE");
    run_frame(case_name);
  endtask

  // Two of the random runs go on with a solver case. Its large cells and its LAMBDA
  // reach normalization shifts and regularization bounds that the random cases leave out.
  // The white run goes on with reciprocals above their nominal values, which clamp both
  // positions, and then with a frame of a single pixel row.
  function automatic string next_case(input string name);
    case (name)
      "random_a": return "weights";
      "random_b": return "heavy";
      "white": return "oversize";
      "oversize": return "one_row";
      default: return "";
    endcase
  endfunction

  // A second frame of the same case shows that nothing of the first one is left over.
  task automatic test_random();
    string previous_case;
    test_frame();
    run_frame({case_name, ", second frame"});

    // further frames with other registers
    while (next_case(case_name) != "") begin
      previous_case = case_name;
      case_name = next_case(previous_case);
      load_case();
      watchdog_cycles += 10 * (64'(6 * pairs_total) + 64'(2 * pixels_total) + 4000);
      run_frame({case_name, " after ", previous_case});
    end
  endtask

  task automatic test_flat();
    test_frame();
    if (pair_gap_longest > PAIR_ROUND)
      fail($sformatf("flat frame: %0d cycles between two pairs", pair_gap_longest));
    // clocks from the first to the last pair handshake, over the pairs after the first
    figure_flat_pair_clocks = real'(pair_last_cycle - pair_first_cycle) / real'(pairs_total - 1);

    widen_flat_case();
    run_frame("flat case on nine columns");
  endtask

  task automatic test_workload();
    test_frame();
    // clocks from the first to the last accepted pixel, over the pixels after the first
    figure_slice_pixel_clocks = real'(pixel_last_cycle - pixel_first_cycle) / real'(pixels_total - 1);
    figure_slice_latency = int'(latency_longest);
  endtask

  task automatic test_shortband();
    test_frame();
    figure_stall_cycles = int'(pair_gap_longest) - PAIR_ROUND;
    if (pair_gap_longest <= PAIR_ROUND) fail("the short band never held the splatter back");
  endtask

  task automatic test_stress();
    pair_gap_percent = 30;
    pixel_gap_percent = 15;
    stall_percent = 6;
    stall_longest = 40;
    scramble = 1'b1;
    test_frame();
    if (hold_longest != HOLD_LIMIT)
      fail($sformatf("under backpressure the block held at most %0d pixels, not %0d", hold_longest, HOLD_LIMIT));
    scramble = 1'b0;
    stall_percent = 0;
    pair_gap_percent = 0;
    pixel_gap_percent = 0;
    run_frame({case_name, " after the stalls"});
  endtask

  // rst_n alone in the low-resolution pass, long enough to be seen on the bus.
  task automatic test_core_reset_lowres();
    logic [31:0] data;
    bit seen;
    int reads;
    reset_both();
    ahb_write(ADDR_IRQ_ENABLE, DONE | ABORTED, 1'b0, "IRQ_ENABLE");
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    frame_step(STEP_START);
    fork
      begin
        wait (pair_count >= pairs_total / 2);
        core_reset(200);
      end
    join_none

    // status polls go on through the reset
    seen = 1'b0;
    reads = 0;
    while (!seen) begin
      read_status(data);
      reads++;
      if (data & CORE_RESET) seen = 1'b1;
      else if (!(data & BUSY) && frame_state != FRAME_IDLE) fail($sformatf("STATUS %h while the frame runs", data));
      if (reads > frame_timeout_hclk() / 2) fatal("CORE_RESET never read 1");
    end
    ahb_write(ADDR_CTRL, START, 1'b1, "START during the core reset");
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "core reset in the low-resolution pass");
    ahb_expect(ADDR_IRQ_STATUS, ABORTED, "IRQ_STATUS after the core reset");
    if (irq !== 1'b1) fail("irq low with ABORTED set and enabled");
    ahb_write(ADDR_IRQ_STATUS, ABORTED, 1'b0, "clear ABORTED");
    expect_irq_follows(1'b1, 1'b0, "clear ABORTED");

    // pairs are offered throughout and none may be taken before the next START
    repeat (64) @(posedge clk);
    queue_pairs();
    frame_step(STEP_START);
    frame_step(STEP_FINISH, "frame after the core reset in the low-resolution pass");
    if (pair_discards == 0) fail("the rest of the interrupted frame was never discarded");
  endtask

  // Four clk edges of rst_n just after START was accepted, before the core can see it.
  task automatic test_core_reset_start();
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    op_write_word(ADDR_CTRL, START);
    ahb_run("START before the short core reset");
    if (frame_state != FRAME_LOWRES) fatal("START before the short core reset was not taken");
    #0.05;
    core_reset_now(4);
    repeat (200) @(posedge clk);
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "short core reset");
    ahb_expect(ADDR_IRQ_STATUS, ABORTED, "IRQ_STATUS after the short core reset");
    ahb_write(ADDR_IRQ_STATUS, DONE | ABORTED, 1'b0, "clear ABORTED");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");
    frame_step(STEP_START);
    frame_step(STEP_FINISH, "frame after the short core reset");
  endtask

  // rst_n alone in the slice pass, with sliced pixels in flight.
  task automatic test_core_reset_slice();
    logic [31:0] data;
    bit reset_done;
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    frame_step(STEP_START);
    reset_done = 1'b0;
    fork
      begin
        wait (sliced_count >= pixels_total / 3);
        core_reset(8);
        reset_done = 1'b1;
      end
    join_none
    while (!reset_done) begin
      read_status(data);
      if (!(data & (BUSY | CORE_RESET)) && frame_state != FRAME_IDLE)
        fail($sformatf("STATUS %h while the frame runs", data));
    end
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "core reset in the slice pass");
    ahb_expect(ADDR_IRQ_STATUS, ABORTED, "IRQ_STATUS after the core reset in the slice pass");
    ahb_write(ADDR_IRQ_STATUS, ABORTED, 1'b0, "clear ABORTED");
    repeat (64) @(posedge clk);
    queue_pairs();
    queue_pixels();
    frame_step(STEP_START);
    frame_step(STEP_FINISH, "frame after the core reset in the slice pass");
    if (pixel_discards == 0) fail("the rest of the interrupted pixel frame was never discarded");
  endtask

  task automatic test_core_reset();
    test_core_reset_lowres();
    test_core_reset_start();
    test_core_reset_slice();
  endtask

  // hresetn alone in the low-resolution pass: the core finishes the frame unseen.
  task automatic test_fabric_reset();
    logic [31:0] data;
    int reads;
    reset_both();
    ahb_write(ADDR_IRQ_ENABLE, DONE | ABORTED, 1'b0, "IRQ_ENABLE");
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    frame_step(STEP_START);
    fork
      begin
        wait (pair_count >= pairs_total / 2);
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.4);
        hresetn = 1'b0;
      end
    join_none

    // status polls until the reset abandons one
    ahb_aborted = 1'b0;
    while (!ahb_aborted) begin
      op_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run("STATUS before the fabric reset", 1'b0, 1'b0, 1'b1);
      if (!ahb_aborted && !(result_data[0] & BUSY)) fail($sformatf("STATUS %h while the frame runs", result_data[0]));
    end
    repeat (5) @(posedge hclk);

    // released just after an edge, with the first transfer already in its address phase
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    ahb_waits_longest = 0;
    op_write_word(ADDR_IRQ_ENABLE, DONE | ABORTED);
    op_read_word(ADDR_IRQ_ENABLE, DONE | ABORTED);
    ahb_run("first transfer after hresetn", 1'b1, 1'b1);
    $display("first transfer after hresetn took %0d wait states", ahb_waits_longest);
    if (ahb_waits_longest != RELEASE_WAITS)
      fail($sformatf("first transfer after hresetn took %0d wait states, expected %0d", ahb_waits_longest,
                     RELEASE_WAITS));

    // registers are back at reset while the core goes on
    reset_value_reads();
    access(1'b0, ADDR_STATUS, 32'h0, 1'b0, BUSY);
    access(1'b1, ADDR_GRID, reg_words[0][31:0], 1'b1, GRID_RESET);
    access(1'b1, ADDR_CTRL, START, 1'b1, 32'h0);
    run_accesses("after hresetn with the core running");

    // BUSY stays up until the core's frame has ended
    reads = 0;
    while (frame_state != FRAME_END) begin
      read_status(data);
      if (!(data & BUSY) && frame_state != FRAME_END) fail($sformatf("STATUS %h while the core runs", data));
      reads++;
      if (reads > frame_timeout_hclk() / 2) fatal("the frame across the fabric reset never ended");
    end
    poll_status(BUSY, 32'h0, POLL_LIMIT, "end of the frame across the fabric reset");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the frame across the fabric reset");
    if (irq !== 1'b0) fail("irq high after the frame across the fabric reset");
    frame_state = FRAME_IDLE;

    run_frame("frame after the fabric reset");
  endtask

  task automatic test_registers();
    reset_both();
    if (irq !== 1'b0) fail("irq high after reset");
    register_checks();
    run_accesses("registers");

    // sizes other than a word, on writes and reads
    for (int size = 0; size < 8; size++) begin
      if (size != int'(WORD)) begin
        op_add(1'b1, ADDR_LAMBDA, 32'h0000_1234, 1'b1, 1'b0, 32'h0, 3'(size));
        op_add(1'b0, ADDR_LAMBDA, 32'h0, 1'b1, 1'b0, 32'h0, 3'(size));
        op_read_word(ADDR_LAMBDA, 32'h0);
        ahb_run($sformatf("hsize %0d", size));
      end
    end

    // idle and unselected transfers change nothing
    op_add(1'b1, ADDR_LAMBDA, 32'h0000_5555, 1'b0, 1'b0, 32'h0, WORD, IDLE);
    op_add(1'b1, ADDR_LAMBDA, 32'h0000_6666, 1'b0, 1'b0, 32'h0, WORD, NONSEQ, 1'b0);
    op_read_word(ADDR_LAMBDA, 32'h0);
    ahb_run("idle and unselected writes");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after CTRL without START");

    // wait states of another slave hold the block's next address phase
    other_waits = 3;
    op_write_word(ADDR_LAMBDA, 32'h0000_0777);
    op_add(1'b0, ADDR_LAMBDA, 32'h0, 1'b0, 1'b0, 32'h0, WORD, NONSEQ, 1'b0);
    op_write_word(ADDR_GRID, 32'h0000_0203);
    op_add(1'b1, ADDR_LAMBDA, 32'h0000_0999, 1'b0, 1'b0, 32'h0, WORD, NONSEQ, 1'b0);
    op_read_word(ADDR_LAMBDA, 32'h0000_0777);
    op_read_word(ADDR_GRID, 32'h0000_0203);
    ahb_run("transfers around another slave's wait states");
    other_waits = 0;

    // START during a long core reset is refused, and nothing starts afterwards
    frame_step(STEP_CONFIGURE);
    queue_pairs();
    queue_pixels();
    fork
      core_reset(200);
    join_none
    poll_status(CORE_RESET, CORE_RESET, 40, "core reset");
    ahb_write(ADDR_CTRL, START, 1'b1, "START during the core reset");
    ahb_expect(ADDR_STATUS, CORE_RESET, "STATUS after START during the core reset");
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "end of the core reset");
    repeat (64) @(posedge clk);
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset with no frame");

    // configuration write right after START, START and configuration while busy
    op_write_word(ADDR_CTRL, START);
    op_write_word(ADDR_GRID, GRID_RESET, 1'b1);
    op_read_word(ADDR_GRID, reg_words[0][31:0] & GRID_MASK);
    ahb_run("GRID write right after START");
    if (frame_state != FRAME_LOWRES) fatal("START was not taken");
    ahb_expect(ADDR_STATUS, BUSY, "STATUS after START");
    ahb_write(ADDR_CTRL, START, 1'b1, "START while busy");
    busy_checks();
    run_accesses("while busy");

    // abort it for ABORTED, with the interrupt masked
    wait (pair_count >= 4);
    core_reset(8);
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "core reset of the frame");
    ahb_expect(ADDR_IRQ_STATUS, ABORTED, "IRQ_STATUS after the aborted frame");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    ahb_write(ADDR_IRQ_ENABLE, ABORTED, 1'b0, "enable ABORTED");
    expect_irq_follows(1'b0, 1'b1, "enable ABORTED");
    ahb_write(ADDR_IRQ_ENABLE, DONE, 1'b0, "enable DONE alone");
    expect_irq_follows(1'b1, 1'b0, "enable DONE alone");

    // a frame to the end with ABORTED still set
    queue_pairs();
    frame_step(STEP_START);
    wait_irq("frame after the abort");
    ahb_expect(ADDR_IRQ_STATUS, DONE | ABORTED, "IRQ_STATUS with DONE and ABORTED");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after DONE");
    frame_state = FRAME_IDLE;
    write_read(ADDR_IRQ_STATUS, 32'h0, 1'b0, DONE | ABORTED, "IRQ_STATUS write of 0");
    write_read(ADDR_IRQ_STATUS, ABORTED, 1'b0, DONE, "clear ABORTED alone");
    if (irq !== 1'b1) fail("irq low with DONE set and enabled");
    ahb_write(ADDR_IRQ_STATUS, DONE, 1'b0, "clear DONE");
    expect_irq_follows(1'b1, 1'b0, "clear DONE");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both clears");

    // refused read as the first transfer after a fabric reset
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b0;
    repeat (RELEASE_EDGES) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1'b1;
    op_add(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b0, 32'h0, 3'd0);
    op_read_word(ADDR_ID, ID_VALUE);
    ahb_run("refused read after hresetn", 1'b1, 1'b1);

    // In scan_mode the resets bypass their synchronizers. With scan_en low the block
    // must still reset, show a core reset in STATUS and keep its registers.
    scan_mode = 1'b1;
    reset_both();
    fork
      core_reset(200);
    join_none
    poll_status(CORE_RESET, CORE_RESET, 40, "core reset in scan_mode");
    poll_status(BUSY | CORE_RESET, 32'h0, POLL_LIMIT, "end of the core reset in scan_mode");
    reset_value_reads();
    access(1'b1, ADDR_LAMBDA, 32'h0000_0123, 1'b0, 32'h0000_0123);
    access(1'b1, ADDR_GRID, 32'h0000_0000, 1'b1, GRID_RESET);
    run_accesses("scan_mode");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset in scan_mode");
    scan_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    int unsigned seed_argument;
    if (!$value$plusargs("test=%s", test_name)) test_name = "flat";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "flat", "workload", "shortband": case_name = test_name;
        default: case_name = "random_a";
      endcase
    end
    if ($value$plusargs("seed=%d", seed_argument)) seed = seed_argument;
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 1;
    $display("bench: test %s, case %s, seed %0d", test_name, case_name, seed);

    load_case();
    if (!finished) begin
      watchdog_cycles = 10 * (64'(6 * pairs_total) + 64'(2 * pixels_total) + 4000);
      case (test_name)
        "flat": test_flat();
        "workload": test_workload();
        "random": test_random();
        "stress": test_stress();
        "shortband": test_shortband();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "registers": test_registers();
        default: fatal({"unknown test ", test_name});
      endcase

      // nothing left over, and nothing more comes out
      if (pair_remaining != 0 || pixel_remaining != 0)
        fail($sformatf("%0d pairs and %0d pixels were never taken", pair_remaining, pixel_remaining));
      repeat (20) @(posedge clk);
    end
    finish_run();
  end

endmodule
