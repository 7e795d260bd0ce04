// Self-checking top-level testbench of the guided denoiser.
module dnr_tb;

  // PINS

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [29:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [19:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dnr dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_eof         (in_eof),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONSTANTS

  localparam logic [5:0]  NODE_ID = 6'h11;
  localparam logic [1:0]  KIND_READ = 2'd0;
  localparam logic [1:0]  KIND_WRITE = 2'd1;
  localparam logic [1:0]  KIND_DATA = 2'd2;
  localparam logic [1:0]  KIND_ACK = 2'd3;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_EPS0_Y = 8'h02;
  localparam logic [7:0]  REG_EPS0_C = 8'h03;
  localparam logic [7:0]  REG_EPS1_Y = 8'h04;
  localparam logic [7:0]  REG_EPS1_C = 8'h05;
  localparam logic [7:0]  REG_STATUS = 8'h06;
  localparam logic [7:0]  REG_STRIPES = 8'h07;
  localparam logic [7:0]  REG_DROPPED = 8'h08;
  localparam logic [7:0]  REG_SENSOR_CTRL = 8'h09;
  localparam logic [7:0]  REG_SENSOR_READING = 8'h0A;
  localparam logic [15:0] ID_VALUE = 16'hD4E1;
  localparam logic [15:0] EPS_DEFAULT = 16'h0100;
  localparam logic [15:0] CONTROL_MASK = 16'h0003;  // bits 15:2 read as zero and ignore writes
  localparam int          RING_LATENCY = 2;
  localparam real         RING_PERIOD = 10.0;
  localparam int          PIX_RESET_CYCLES = 40;
  localparam int          RING_RESET_CYCLES = 4;
  localparam int          ROW_FLUSH = 16;
  localparam int          IDLE_LIMIT = 8;           // pixel cycles from the out_eof transfer to idle
  localparam int          CROSSING_CYCLES = 16;
  localparam real         MIN_MPIX_PER_S = 1060.0;
  localparam int          STRIPE_ROWS_8K = 4320;
  localparam int          STEADY_PAIRS = 8;         // row pairs that give the workload's steady row period
  localparam int          STALL_LIMIT = 40000;      // pixel cycles without any transfer
  localparam int          MAX_HEIGHT = 16383;
  localparam int          MAX_CASES = 16;
  localparam int          MAX_PIXELS = 65536;
  localparam logic [31:0] EMPTY = 32'hFFFF_FFFF;

  // SETTINGS

  string test_name = "workload";
  string case_dir = "tests/cases";
  int    seed = 1;
  real   pix_period = 0.8417;
  real   ring_phase = 3.7071;
  real   watchdog_us = 400.0;
  bit    settings_read = 1'b0;

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // VERDICT

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, seed %0d, at %.3f ns)", reason, test_name, seed, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // CLOCKS

  initial begin : pix_clock_generator
    longint half_periods;
    half_periods = 0;
    wait (settings_read);
    forever begin
      half_periods++;
      #(half_periods * pix_period / 2.0 - $realtime);
      pix_clk = ~pix_clk;
    end
  end

  initial begin : ring_clock_generator
    wait (settings_read);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Reset pins and other asynchronous events keep 20 ps away from every clock edge, so that the
  // synchronizer model below samples them at the same edge as the block.
  function automatic real distance_to_grid(real time_ns, real phase, real step);
    real position;
    position = (time_ns - phase) / step;
    position = position - $floor(position);
    return ((position < 0.5) ? position : 1.0 - position) * step;
  endfunction

  function automatic real clear_of_edges(real time_ns);
    real shifted;
    shifted = time_ns;
    for (int attempt = 0; attempt < 200; attempt++) begin
      if (distance_to_grid(shifted, 0.0, pix_period / 2.0) > 0.02 && distance_to_grid(shifted, ring_phase, RING_PERIOD / 2.0) > 0.02)
        return shifted;
      shifted += 0.023;
    end
    return shifted;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic wait_pix(input int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // CASES

  string       case_name [MAX_CASES];
  int          case_width [MAX_CASES];
  int          case_height [MAX_CASES];
  int          case_first [MAX_CASES];
  logic [15:0] case_control [MAX_CASES];
  logic [15:0] case_eps [MAX_CASES][4];
  int          cases_loaded = 0;
  int          pixels_loaded = 0;
  logic [31:0] meta_mem [8];
  logic [31:0] in_mem [MAX_PIXELS];
  logic [31:0] out_mem [MAX_PIXELS];

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  function automatic int load_case(string name);
    string path;
    int index;
    int first;
    int count;
    for (int known = 0; known < cases_loaded; known++)
      if (case_name[known] == name)
        return known;
    if (cases_loaded == MAX_CASES)
      fail("too many cases");
    index = cases_loaded;
    first = pixels_loaded;

    path = {case_dir, "/", name, ".meta.hex"};
    require_file(path);
    for (int word = 0; word < 8; word++)
      meta_mem[word] = EMPTY;
    $readmemh(path, meta_mem);
    if (meta_mem[6] == EMPTY || meta_mem[7] != EMPTY)
      fail($sformatf("%s does not hold exactly seven values", path));
    if (meta_mem[0] < 32 || meta_mem[0] > 512 || meta_mem[0][0] || meta_mem[1] < 16 || meta_mem[1] > MAX_HEIGHT)
      fail($sformatf("%s gives a stripe outside the specified sizes", path));
    case_name[index] = name;
    case_width[index] = int'(meta_mem[0]);
    case_height[index] = int'(meta_mem[1]);
    case_control[index] = meta_mem[2][15:0];
    for (int channel = 0; channel < 4; channel++)
      case_eps[index][channel] = meta_mem[3 + channel][15:0];
    count = case_width[index] * case_height[index];
    if (first + count >= MAX_PIXELS)
      fail("the cases do not fit the bench's memories");

    for (int pixel = first; pixel <= first + count; pixel++) begin
      in_mem[pixel] = EMPTY;
      out_mem[pixel] = EMPTY;
    end
    path = {case_dir, "/", name, ".in.hex"};
    require_file(path);
    $readmemh(path, in_mem, first);
    if (in_mem[first + count - 1] == EMPTY || in_mem[first + count] != EMPTY)
      fail($sformatf("%s does not hold W*H = %0d pixels", path, count));
    path = {case_dir, "/", name, ".out.hex"};
    require_file(path);
    $readmemh(path, out_mem, first);
    if (out_mem[first + count - 1] == EMPTY || out_mem[first + count] != EMPTY)
      fail($sformatf("%s does not hold W*H = %0d pixels", path, count));
    for (int pixel = first; pixel < first + count; pixel++)
      if (in_mem[pixel][31:30] != 2'b00 || out_mem[pixel][31:20] != 12'h000)
        fail($sformatf("case %s holds a value wider than its pixel at %0d", name, pixel - first));

    case_first[index] = first;
    pixels_loaded = first + count + 1;
    cases_loaded++;
    return index;
  endfunction

  // The first rows of a pass-through case, whose output equals its input at any height, so the
  // expected rows of the whole case still hold.
  function automatic int case_rows(int index, int rows);
    string name;
    int derived;
    name = $sformatf("%s:%0d", case_name[index], rows);
    for (int known = 0; known < cases_loaded; known++)
      if (case_name[known] == name)
        return known;
    if (case_control[index] != 16'h0003)
      fail($sformatf("case %s is not a pass-through case, so it cannot be cut to %0d rows", case_name[index], rows));
    if (rows < 16 || rows > case_height[index])
      fail($sformatf("case %s cannot be cut to %0d rows", case_name[index], rows));
    if (cases_loaded == MAX_CASES)
      fail("too many cases");
    derived = cases_loaded;
    case_name[derived] = name;
    case_width[derived] = case_width[index];
    case_height[derived] = rows;
    case_first[derived] = case_first[index];
    case_control[derived] = case_control[index];
    case_eps[derived] = case_eps[index];
    cases_loaded++;
    return derived;
  endfunction

  function automatic bit case_has_defaults(int index);
    return case_control[index] == 16'h0000 && case_eps[index][0] == EPS_DEFAULT && case_eps[index][1] == EPS_DEFAULT
        && case_eps[index][2] == EPS_DEFAULT && case_eps[index][3] == EPS_DEFAULT;
  endfunction

  // PIXEL SIDE STATE

  logic [1:0]  pix_shadow = 2'b11;       // model of the pixel reset synchronizer
  bit          pix_armed = 1'b0;
  bit          pix_in_reset = 1'b0;
  longint      pix_cycle = 0;
  real         pix_edge_time = 0.0;
  int          pix_resets = 0;
  real         pix_reset_start = -1.0e9;
  real         pix_reset_end = -1.0e9;
  longint      in_taken = 0;
  longint      out_taken = 0;
  longint      last_progress = 0;
  bit          driver_active = 1'b0;
  int          in_case = 0;
  bit          in_check = 1'b1;
  bit          input_open = 1'b0;
  bit          input_done = 1'b0;
  int          input_row = 0;
  int          input_col = 0;
  int          input_width = 0;
  int          row_gap_left = 0;
  longint      row_end_cycle = 0;
  bit          row_zero_grace = 1'b0;     // in_ready may be high in the cycle after the in_eol of row 0
  bit          row_zero_run = 1'b0;       // the low cycles that follow row 0 may last longer than 15
  bit          row_zero_tail = 1'b0;
  bit          row_fell = 1'b0;           // in_ready was low at the last edge within a row
  bit          input_gap_seen = 1'b0;     // in_valid has had a gap since the in_sof of this stripe
  int          idle_grace = 0;
  real         pix_ready_time = -1.0e9;   // first edge with in_ready high after the last pixel reset
  bit          committed = 1'b0;          // the pixel side is known to hold a committed configuration
  int          expect_case [$];
  bit          expect_check [$];
  int          out_position = 0;
  bit          out_waiting = 1'b0;
  logic [22:0] out_held = '0;
  bit          pixel_busy = 1'b0;
  logic [15:0] pixel_stripes = '0;
  logic [15:0] pixel_dropped = '0;
  longint      sof_cycle = 0;
  longint      eof_cycle = 0;
  longint      idle_cycle = 0;            // first edge after the out_eof transfer with in_ready high
  longint      row_start_cycle [$];       // edge of the first pixel of each row of the open stripe
  int          stripes_done = 0;
  int          pixels_checked = 0;
  int          noise_case = -1;
  int          noise_y = -1;

  // STATUS HISTORY

  real         history_time [$];
  logic [32:0] history_value [$];        // {stripe in progress, STRIPES, DROPPED}

  function automatic void push_status();
    history_time.push_back($realtime);
    history_value.push_back({pixel_busy, pixel_stripes, pixel_dropped});
    while (history_time.size() > 2 && history_time[1] < $realtime - 2000.0) begin
      void'(history_time.pop_front());
      void'(history_value.pop_front());
    end
  endfunction

  function automatic logic [15:0] history_field(int entry, int field);
    case (field)
      0: return {15'd0, history_value[entry][32]};
      1: return history_value[entry][31:16];
      default: return history_value[entry][15:0];
    endcase
  endfunction

  // Whether the pixel side's status held this value at some time from low to high.
  function automatic bit status_seen(int field, logic [15:0] value, real low, real high);
    for (int entry = 0; entry < history_time.size(); entry++) begin
      if (history_time[entry] <= high && (entry == history_time.size() - 1 || history_time[entry + 1] > low))
        if (history_field(entry, field) == value)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // PIXEL MONITOR

  function automatic void pixel_reset_begins();
    pix_resets++;
    pix_reset_start = $realtime;
    pix_reset_end = 1.0e18;
    config_log(LOG_PIX_DOWN, $realtime - pix_period);
    expect_case.delete();
    expect_check.delete();
    out_position = 0;
    out_waiting = 1'b0;
    input_open = 1'b0;
    input_done = 1'b0;
    row_gap_left = 0;
    row_zero_grace = 1'b0;
    row_zero_run = 1'b0;
    row_zero_tail = 1'b0;
    row_fell = 1'b0;
    input_gap_seen = 1'b0;
    idle_grace = 0;
    committed = 1'b0;
    pixel_busy = 1'b0;
    pixel_stripes = '0;
    pixel_dropped = '0;
    push_status();
  endfunction

  function automatic void take_input();
    bit last_of_row;
    in_taken++;
    last_progress = pix_cycle;
    if (!input_open && !in_sof) begin
      if (pixel_dropped != 16'hFFFF) begin
        pixel_dropped++;
        push_status();
      end
      return;
    end

    if (!input_open) begin
      expect_case.push_back(in_case);
      expect_check.push_back(in_check);
      input_open = 1'b1;
      input_row = 0;
      input_col = 0;
      input_width = 0;
      input_gap_seen = 1'b0;
      sof_cycle = pix_cycle;
      row_start_cycle.delete();
      committed = 1'b1;
      pixel_busy = 1'b1;
      push_status();
    end

    if (input_col == 0)
      row_start_cycle.push_back(pix_cycle);
    last_of_row = (input_row == 0) ? in_eol : (input_col == input_width - 1);
    if (input_row == 0 && in_eol)
      input_width = input_col + 1;
    if (!last_of_row) begin
      input_col++;
      return;
    end

    row_gap_left = ROW_FLUSH;
    row_end_cycle = pix_cycle;
    row_zero_grace = (input_row == 0);
    row_zero_run = (input_row == 0);
    row_zero_tail = 1'b0;
    if (input_width != case_width[expect_case[$]])
      fail($sformatf("row 0 of case %s ended after %0d pixels", case_name[expect_case[$]], input_width));
    if (in_eof) begin
      if (input_row + 1 != case_height[expect_case[$]])
        fail($sformatf("case %s ended after %0d rows", case_name[expect_case[$]], input_row + 1));
      input_open = 1'b0;
      input_done = 1'b1;
    end else begin
      input_row++;
      input_col = 0;
    end
  endfunction

  function automatic void take_output();
    int index;
    int width;
    int count;
    int row;
    int col;
    logic [2:0] flags;
    logic [2:0] expected_flags;
    logic [19:0] expected;
    out_taken++;
    last_progress = pix_cycle;
    if (expect_case.size() == 0)
      fail($sformatf("output pixel %h taken with no pixel expected", out_data));
    index = expect_case[0];
    width = case_width[index];
    count = width * case_height[index];
    row = out_position / width;
    col = out_position % width;
    flags = {out_sof, out_eol, out_eof};
    expected_flags = {out_position == 0, col == width - 1, out_position == count - 1};
    if (flags != expected_flags)
      fail($sformatf("case %s pixel (row %0d, col %0d): sof/eol/eof %b, expected %b", case_name[index], row, col, flags, expected_flags));
    expected = out_mem[case_first[index] + out_position][19:0];
    if (expect_check[0]) begin
      if (out_data != expected)
        fail($sformatf("case %s pixel (row %0d, col %0d): Y %0d C %0d, expected Y %0d C %0d", case_name[index], row, col,
                       out_data[19:10], out_data[9:0], expected[19:10], expected[9:0]));
      pixels_checked++;
    end
    if (index == noise_case && row == 8 && col == 32)
      noise_y = int'(out_data[19:10]);

    out_position++;
    if (out_position < count)
      return;
    if (input_open || !input_done)
      fail($sformatf("case %s: out_eof taken before in_eof", case_name[index]));
    void'(expect_case.pop_front());
    void'(expect_check.pop_front());
    out_position = 0;
    input_done = 1'b0;
    committed = 1'b1;
    idle_grace = IDLE_LIMIT;
    pixel_busy = 1'b0;
    pixel_stripes++;
    push_status();
    stripes_done++;
    eof_cycle = pix_cycle;
  endfunction

  always @(posedge pix_clk) begin
    bit flush_edge;
    pix_cycle++;
    pix_edge_time = $realtime;
    if (!pix_shadow[1]) begin
      if (!pix_in_reset)
        pixel_reset_begins();
      pix_in_reset = 1'b1;
      pix_armed = 1'b1;
      if (in_ready)
        fail("in_ready is high while the pixel reset is asserted");
      if (out_valid)
        fail("out_valid is high while the pixel reset is asserted");
    end else begin
      if (pix_in_reset) begin
        pix_reset_end = $realtime;
        config_log(LOG_PIX_UP, $realtime - pix_period);
      end
      pix_in_reset = 1'b0;
      if (pix_armed) begin
        if (in_ready && pix_ready_time < pix_reset_end) begin
          pix_ready_time = $realtime;
          config_log(LOG_READY, $realtime - pix_period);
        end

        // with the fresh copy's bound passed, an idle block must take pixels
        if (!committed && config_copy_due()) begin
          if (!input_open && !input_done) begin
            if (!in_ready)
              fail($sformatf("in_ready is still low %.1f ns after the pixel reset released, beyond the bound of the fresh configuration copy",
                             $realtime - pix_reset_end + pix_period));
            copies_due++;
          end
          committed = 1'b1;
        end

        // row flush. After row 0 the first of the 16 cycles may have in_ready high, with or without a
        // pixel taken, and the low run that follows may last longer than its 15 cycles.
        flush_edge = row_gap_left > 0 || row_zero_tail;
        if (row_gap_left > 0) begin
          if (in_ready && !row_zero_grace)
            fail($sformatf("in_ready is high %0d cycles after the last pixel of row %0d", pix_cycle - row_end_cycle,
                           input_done ? input_row : input_row - 1));
          row_gap_left--;
          if (row_gap_left == 0)
            row_zero_tail = row_zero_run;
        end else if (row_zero_tail && in_ready) begin
          row_zero_tail = 1'b0;
        end
        row_zero_grace = 1'b0;

        // within a row
        if (input_open && !in_valid)
          input_gap_seen = 1'b1;
        if (input_open && input_col > 0 && !flush_edge && !in_ready) begin
          if (row_fell)
            fail($sformatf("in_ready is low for two cycles within row %0d", input_row));
          if (!input_gap_seen)
            fail($sformatf("in_ready fell within row %0d although in_valid had no gap", input_row));
          row_fell = 1'b1;
        end else begin
          row_fell = 1'b0;
        end

        // stripe end and idle
        if (input_done && in_ready)
          fail("in_ready is high after the last row of a stripe before out_eof was taken");
        if (committed && !input_open && !input_done) begin
          if (in_ready) begin
            if (idle_grace > 0)
              idle_cycle = pix_cycle;
            idle_grace = 0;
          end else if (idle_grace == 0)
            fail("in_ready is low while the block is idle");
          else if (idle_grace == 1)
            fail($sformatf("in_ready is still low %0d cycles after the out_eof transfer", IDLE_LIMIT));
          else
            idle_grace--;
        end

        // output handshake
        if (!out_valid && {out_sof, out_eol, out_eof} !== 3'b000)
          fail($sformatf("out_sof/eol/eof %b while out_valid is low", {out_sof, out_eol, out_eof}));
        if (out_waiting) begin
          if (!out_valid)
            fail("out_valid fell before its pixel was taken");
          else if ({out_data, out_sof, out_eol, out_eof} != out_held)
            fail("out_data or an out_ flag changed while out_ready was low");
        end
        out_waiting = out_valid && !out_ready;
        out_held = {out_data, out_sof, out_eol, out_eof};

        if (in_valid && in_ready)
          take_input();
        if (out_valid && out_ready)
          take_output();
      end
    end
    pix_shadow <= {pix_shadow[0], pix_rst_n};
  end

  // The specification has in_ready and out_valid change only at a rising edge of pix_clk.
  always @(in_ready or out_valid) begin
    if (pix_armed && $realtime != pix_edge_time)
      fail($sformatf("in_ready or out_valid changed %.3f ns after a rising edge of pix_clk", $realtime - pix_edge_time));
  end

  always @(posedge pix_clk) begin
    if ((driver_active || expect_case.size() > 0) && !pix_in_reset && pix_cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no pixel transfer for %0d cycles, after %0d pixels in and %0d out", STALL_LIMIT, in_taken, out_taken));
  end

  // OUTPUT READY

  int out_gap_percent = 0;
  int out_burst_percent = 0;
  int out_burst_length = 32;
  int out_gap_left = 0;
  bit out_hold = 1'b0;

  always @(negedge pix_clk) begin
    if (out_hold) begin
      out_ready = 1'b0;
    end else if (out_gap_left > 0) begin
      out_ready = 1'b0;
      out_gap_left--;
    end else if (out_burst_percent > 0 && chance(out_burst_percent)) begin
      out_ready = 1'b0;
      out_gap_left = random_below(out_burst_length);
    end else begin
      out_ready = !chance(out_gap_percent);
    end
  end

  // PIXEL DRIVER

  bit row_zero_pause = 1'b0;   // offer no pixel in the cycle after the in_eol of row 0

  // Send one stripe of a case. Returns early when a pixel reset aborts it. Stray flags go on pixels where
  // the interface specification has them ignored: in_sof after the first pixel, in_eol outside row 0,
  // and in_eof away from the last pixel of a row.
  task automatic send_stripe(input int index, input bit check, input int gap_percent, input int burst_percent, input bit stray_flags);
    int width;
    int count;
    int pixel;
    int resets;
    int gap_left;
    int col;
    bit paused;
    longint taken;
    width = case_width[index];
    count = width * case_height[index];
    pixel = 0;
    resets = pix_resets;
    gap_left = 0;
    paused = 1'b0;
    driver_active = 1'b1;
    @(negedge pix_clk);
    while (pixel < count && pix_resets == resets) begin
      if (gap_left > 0 || (burst_percent > 0 && chance(burst_percent)) || chance(gap_percent)
          || (row_zero_pause && pixel == width && !paused)) begin
        paused = pixel == width;
        gap_left = (gap_left > 0) ? gap_left - 1 : ((burst_percent > 0 && chance(50)) ? random_below(48) : 0);
        in_valid = 1'b0;
        in_data = 30'(random_word());
        in_sof = chance(50);
        in_eol = chance(50);
        in_eof = chance(50);
      end else begin
        col = pixel % width;
        in_case = index;
        in_check = check;
        in_valid = 1'b1;
        in_data = in_mem[case_first[index] + pixel][29:0];
        in_sof = (pixel == 0);
        in_eol = (col == width - 1);
        in_eof = (pixel == count - 1);
        if (stray_flags) begin
          if (pixel > 0 && chance(3))
            in_sof = 1'b1;
          if (pixel >= width && pixel != count - 1 && chance(3))
            in_eol = !in_eol;
          if (col != width - 1 && chance(3))
            in_eof = 1'b1;
        end
      end
      taken = in_taken;
      @(negedge pix_clk);
      if (in_valid && in_taken != taken)
        pixel++;
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
    driver_active = 1'b0;
  endtask

  // Pixels without in_sof, which an idle block discards and counts.
  task automatic send_loose(input int count);
    int sent;
    longint taken;
    sent = 0;
    driver_active = 1'b1;
    @(negedge pix_clk);
    while (sent < count) begin
      in_valid = 1'b1;
      in_data = 30'(random_word());
      in_sof = 1'b0;
      in_eol = chance(10);
      in_eof = chance(10);
      taken = in_taken;
      @(negedge pix_clk);
      if (in_taken != taken)
        sent++;
    end
    in_valid = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
    driver_active = 1'b0;
  endtask

  task automatic wait_drain();
    while (driver_active || input_open || expect_case.size() > 0)
      @(negedge pix_clk);
  endtask

  // RING SIDE STATE

  typedef struct packed {
    longint      cycle;
    logic [31:0] frame;
    int          seq;
  } ring_entry_t;

  logic [1:0]  ring_shadow = 2'b11;      // model of the ring reset synchronizer
  bit          ring_armed = 1'b0;
  bit          ring_in_reset = 1'b0;
  longint      ring_cycle = 0;
  real         ring_edge_time = 0.0;
  int          ring_resets = 0;
  real         ring_reset_start = -1.0e9;
  real         ring_reset_end = -1.0e9;
  ring_entry_t ring_pending [$];
  real         ring_pending_time [$];
  logic [31:0] ring_queue_frame [$];
  int          ring_queue_seq [$];
  int          ring_in_seq = -1;
  int          ring_next_seq = 0;
  int          ring_last_taken_seq = -1;
  int          ring_gap_percent = 0;
  bit          ring_send_in_reset = 1'b0;
  bit          ring_traffic = 1'b0;
  int          ring_traffic_percent = 60;
  int          ring_state [int];          // 1 answered, 2 dropped
  logic [31:0] ring_answer [int];
  int          ring_frames = 0;
  int          ring_dropped = 0;
  bit          status_busy_seen = 1'b0;

  // CONFIGURATION TRANSFER MODEL

  // Transfer starts and resets are logged at the time they took effect and replayed in time order,
  // because a write is seen only when its acknowledge leaves the node two cycles later.
  localparam int  LOG_WRITE = 0;
  localparam int  LOG_PIX_DOWN = 1;
  localparam int  LOG_PIX_UP = 2;
  localparam int  LOG_RING_DOWN = 3;
  localparam int  LOG_RING_UP = 4;
  localparam int  LOG_READY = 5;                 // in_ready first high after a pixel reset, logged at the edge before
  localparam int  LOG_ASKED = 6;                 // STATUS bit 1 read as one in a pixel reset after it read zero
  localparam real TRANSFER_TIME = real'(CROSSING_CYCLES) * RING_PERIOD;
  localparam real LOG_DELAY = 4.0 * RING_PERIOD; // entries older than this are complete and folded

  typedef struct {
    real deadline;       // latest end of the transfers started so far
    int  held;           // transfers whose 16 cycles count from the release of the reset in progress
    bit  pix_down;
    bit  ring_down;
    real copy_deadline;  // latest commit of the fresh copy that the last pixel reset requested
    bit  copy_held;      // that copy waits for a release
    real last_start;
    real last_mark;      // last start or ring reset, after which STATUS bit 1 may read one again
    real one_from;       // STATUS bit 1 must read one after this until in_ready rises
  } config_state_t;

  config_state_t config_base;
  real           config_log_time [$];
  int            config_log_kind [$];
  longint        config_event_cycle = -1000;   // ring cycle of the last write to CONTROL or EPS, or ring reset release
  real           config_zero_time = -1.0e9;    // last read of STATUS bit 1 as zero
  int            status_one_reads = 0;         // reads held to one by a pixel reset
  int            status_zero_reads = 0;        // reads held to zero by a transfer bound
  int            copies_due = 0;               // fresh copies whose bound passed with the block idle

  function automatic void config_init();
    config_base.deadline = -1.0e9;
    config_base.held = 0;
    config_base.pix_down = 1'b0;
    config_base.ring_down = 1'b0;
    config_base.copy_deadline = -1.0e9;
    config_base.copy_held = 1'b0;
    config_base.last_start = -1.0e9;
    config_base.last_mark = -1.0e9;
    config_base.one_from = 1.0e18;
  endfunction

  // A start while a transfer may still be running begins its own 16 cycles when that one ends.
  function automatic void config_start(ref config_state_t state, input real at);
    if (state.pix_down || state.ring_down)
      state.held++;
    else if (at <= state.deadline)
      state.deadline += TRANSFER_TIME;
    else
      state.deadline = at + TRANSFER_TIME;
    if (state.pix_down && at < state.one_from)
      state.one_from = at;
    state.last_start = at;
    if (!state.pix_down)
      state.last_mark = at;
  endfunction

  // The bound holds with both domains out of reset. Every transfer that a reset meets may still be
  // open, and each gets its full 16 cycles again once both domains are out of reset.
  function automatic void config_freeze(ref config_state_t state, input real at);
    if (!state.pix_down && !state.ring_down) begin
      if (at <= state.deadline)
        state.held += int'($floor((state.deadline - at) / TRANSFER_TIME)) + 1;
      if (at <= state.copy_deadline)
        state.copy_held = 1'b1;
    end
    if (!state.pix_down)
      state.last_mark = at;
  endfunction

  function automatic void config_thaw(ref config_state_t state, input real at);
    if (state.held > 0)
      state.deadline = at + real'(state.held) * TRANSFER_TIME;
    state.held = 0;
    if (state.copy_held)
      state.copy_deadline = state.deadline;
    state.copy_held = 1'b0;
  endfunction

  function automatic void config_apply(ref config_state_t state, input int kind, input real at);
    case (kind)
      LOG_WRITE: config_start(state, at);
      LOG_PIX_DOWN: begin
        config_freeze(state, at);
        state.last_mark = 1.0e18;
        state.pix_down = 1'b1;
        state.copy_held = 1'b1;
        // a transfer started less than two ring cycles earlier cannot have been committed yet
        if (state.last_start > at - 2.0 * RING_PERIOD && state.last_start < state.one_from)
          state.one_from = state.last_start;
      end
      LOG_RING_DOWN: begin
        config_freeze(state, at);
        state.ring_down = 1'b1;
      end
      LOG_PIX_UP: begin
        // the pixel side has asked for its fresh copy by the release at the latest
        state.pix_down = 1'b0;
        if (!state.ring_down)
          config_thaw(state, at);
        config_start(state, at);
        if (!state.ring_down) begin
          state.copy_deadline = state.deadline;
          state.copy_held = 1'b0;
        end
        if (at < state.one_from)
          state.one_from = at;
      end
      LOG_RING_UP: begin
        state.ring_down = 1'b0;
        if (!state.pix_down)
          config_thaw(state, at);
        config_start(state, at);
      end
      LOG_ASKED: begin
        if (at < state.one_from)
          state.one_from = at;
      end
      default: state.one_from = 1.0e18;
    endcase
  endfunction

  function automatic void config_log(int kind, real at);
    int position;
    position = config_log_time.size();
    while (position > 0 && config_log_time[position - 1] > at)
      position--;
    config_log_time.insert(position, at);
    config_log_kind.insert(position, kind);
  endfunction

  // State of the model just before the given time.
  function automatic void config_state_at(real limit, output config_state_t state);
    while (config_log_time.size() > 0 && config_log_time[0] < $realtime - LOG_DELAY) begin
      config_apply(config_base, config_log_kind[0], config_log_time[0]);
      void'(config_log_time.pop_front());
      void'(config_log_kind.pop_front());
    end
    state = config_base;
    for (int entry = 0; entry < config_log_time.size() && config_log_time[entry] < limit; entry++)
      config_apply(state, config_log_kind[entry], config_log_time[entry]);
  endfunction

  // Once the bound of the fresh copy has passed, the pixel side holds a committed configuration. The
  // model is read three ring cycles back so that every write before that time has been logged.
  function automatic bit config_copy_due();
    config_state_t state;
    real back;
    back = $realtime - 3.0 * RING_PERIOD;
    if (back <= pix_reset_end)
      return 1'b0;
    config_state_at(back, state);
    return !state.pix_down && !state.ring_down && !state.copy_held && back > state.copy_deadline + pix_period;
  endfunction

  // REGISTER MODEL

  logic [15:0] model_control = '0;
  logic [15:0] model_eps [4] = '{EPS_DEFAULT, EPS_DEFAULT, EPS_DEFAULT, EPS_DEFAULT};
  logic [15:0] model_sensor_ctrl = '0;
  longint      sensor_write_cycle [$];
  logic [15:0] sensor_write_value [$];

  function automatic void model_defaults();
    model_control = '0;
    for (int channel = 0; channel < 4; channel++)
      model_eps[channel] = EPS_DEFAULT;
    model_sensor_ctrl = '0;
    sensor_write_cycle.delete();
    sensor_write_value.delete();
    sensor_write_cycle.push_back(ring_cycle);
    sensor_write_value.push_back(16'h0000);
  endfunction

  function automatic void model_write(logic [7:0] index, logic [15:0] value, longint cycle, real taken_time);
    if (index == REG_CONTROL)
      model_control = value & CONTROL_MASK;
    if (index >= REG_EPS0_Y && index <= REG_EPS1_C)
      model_eps[index - REG_EPS0_Y] = value;
    if (index >= REG_CONTROL && index <= REG_EPS1_C) begin
      config_event_cycle = cycle;
      config_log(LOG_WRITE, taken_time);
    end
    if (index == REG_SENSOR_CTRL) begin
      model_sensor_ctrl = value;
      sensor_write_cycle.push_back(cycle);
      sensor_write_value.push_back(value);
    end
  endfunction

  // Sensor reading that a read taken at this edge returns: the one made with the control value
  // written two or more edges earlier.
  function automatic logic [15:0] sensor_expected(longint cycle);
    logic [15:0] control;
    control = '0;
    for (int entry = 0; entry < sensor_write_cycle.size(); entry++)
      if (sensor_write_cycle[entry] <= cycle - 2)
        control = sensor_write_value[entry];
    return control[15] ? {control[3:0], dnr_sensor_pkg::level[control[3:0]]} : 16'h0000;
  endfunction

  function automatic bit status_read_ok(int field, logic [15:0] value, real taken_time, real left_time);
    real low;
    low = taken_time - real'(CROSSING_CYCLES + 1) * RING_PERIOD;
    if (left_time >= pix_reset_start && low <= pix_reset_end + real'(CROSSING_CYCLES + 1) * RING_PERIOD)
      low = (low < pix_reset_start - real'(CROSSING_CYCLES + 1) * RING_PERIOD) ? low : pix_reset_start - real'(CROSSING_CYCLES + 1) * RING_PERIOD;
    if (value == 16'h0000 && left_time >= ring_reset_start && low <= ring_reset_end + real'(CROSSING_CYCLES + 1) * RING_PERIOD)
      return 1'b1;
    return status_seen(field, value, low, left_time);
  endfunction

  function automatic void check_status_read(logic [15:0] value, longint cycle, real taken_time, real left_time);
    longint age;
    config_state_t state;
    if (value[15:2] != '0)
      fail($sformatf("STATUS reads %h with unspecified bits set", value));
    if (!status_read_ok(0, {15'd0, value[0]}, taken_time, left_time))
      fail($sformatf("STATUS bit 0 reads %b, which the pixel side did not hold within %0d ring cycles", value[0], CROSSING_CYCLES));
    if (value[0])
      status_busy_seen = 1'b1;

    // Two synchronizers lie between the write and any commit, so the first two reads after it must
    // read one. A read taken at the 16th edge after a start may still miss the transfer's end.
    config_state_at(taken_time, state);
    age = cycle - config_event_cycle;
    if (age >= 1 && age <= 2 && !value[1])
      fail($sformatf("STATUS bit 1 is clear %0d ring cycles after a configuration write or ring reset", age));
    if (taken_time > state.one_from)
      status_one_reads++;
    if (!state.pix_down && !state.ring_down && taken_time > state.deadline + 0.05)
      status_zero_reads++;
    if (!value[1] && taken_time > state.one_from)
      fail($sformatf("STATUS bit 1 reads zero %.1f ns after a transfer start that the pixel side cannot have committed yet",
                     taken_time - state.one_from));
    if (value[1] && config_zero_time > state.last_mark)
      fail("STATUS bit 1 reads one again with no write, reset or fresh copy request since it read zero");
    // The pixel side asks for its fresh copy at some time between the assertion and the release of its
    // reset, and no commit can follow before the release, so a one after a zero fixes that time.
    if (value[1] && state.pix_down && config_zero_time > state.last_start)
      config_log(LOG_ASKED, taken_time);
    if (value[1] && !state.pix_down && !state.ring_down && taken_time > state.deadline + 0.05)
      fail($sformatf("STATUS bit 1 is still set %0d ring cycles after the last transfer start, beyond its bound of %0d",
                     longint'((taken_time - state.last_start) / RING_PERIOD), longint'((state.deadline - state.last_start) / RING_PERIOD)));
    if (!value[1]) begin
      config_zero_time = taken_time;
      if (!pix_in_reset && taken_time > pix_reset_end)
        committed = 1'b1;
    end
  endfunction

  // RING MONITOR

  function automatic void drop_frame(int seq);
    ring_dropped++;
    if (seq >= 0)
      ring_state[seq] = 2;
  endfunction

  function automatic void take_ring_output();
    ring_entry_t entry;
    real taken_time;
    logic [1:0] kind;
    logic [5:0] node;
    logic [7:0] index;
    logic [15:0] data;
    logic [15:0] expected;
    logic [31:0] answer;
    if (ring_pending.size() == 0)
      fail($sformatf("ring frame %h left the node with no frame taken before it", ring_out_data));
    entry = ring_pending.pop_front();
    taken_time = ring_pending_time.pop_front();
    if (ring_cycle - entry.cycle != RING_LATENCY)
      fail($sformatf("ring frame %h left %0d cycles after it was taken", entry.frame, ring_cycle - entry.cycle));
    {kind, node, index, data} = entry.frame;
    answer = ring_out_data;
    ring_frames++;

    if (node != NODE_ID || kind == KIND_DATA || kind == KIND_ACK) begin
      if (answer != entry.frame)
        fail($sformatf("ring frame %h for another node left as %h", entry.frame, answer));
    end else if (kind == KIND_WRITE) begin
      if (answer != {KIND_ACK, node, index, data})
        fail($sformatf("write %h was answered with %h", entry.frame, answer));
      model_write(index, data, entry.cycle, taken_time);
    end else begin
      if (answer[31:16] != {KIND_DATA, node, index})
        fail($sformatf("read %h was answered with %h", entry.frame, answer));
      case (index)
        REG_ID: expected = ID_VALUE;
        REG_CONTROL: expected = model_control;
        REG_EPS0_Y, REG_EPS0_C, REG_EPS1_Y, REG_EPS1_C: expected = model_eps[index - REG_EPS0_Y];
        REG_SENSOR_CTRL: expected = model_sensor_ctrl;
        REG_SENSOR_READING: expected = sensor_expected(entry.cycle);
        default: expected = 16'h0000;
      endcase
      if (index == REG_CONTROL) begin
        if (answer[15:0] != expected)
          fail($sformatf("CONTROL reads %h, expected %h", answer[15:0], expected));
      end else if (index == REG_STATUS) begin
        check_status_read(answer[15:0], entry.cycle, taken_time, $realtime);
      end else if (index == REG_STRIPES || index == REG_DROPPED) begin
        if (!status_read_ok((index == REG_STRIPES) ? 1 : 2, answer[15:0], taken_time, $realtime))
          fail($sformatf("%s reads %0d, which the pixel side did not hold within %0d ring cycles",
                         (index == REG_STRIPES) ? "STRIPES" : "DROPPED", answer[15:0], CROSSING_CYCLES));
      end else if (answer[15:0] != expected) begin
        fail($sformatf("register %h reads %h, expected %h", index, answer[15:0], expected));
      end
    end
    if (entry.seq >= 0) begin
      ring_answer[entry.seq] = answer;
      ring_state[entry.seq] = 1;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_entry_t entry;
    ring_cycle++;
    ring_edge_time = $realtime;
    if (!ring_shadow[1]) begin
      if (!ring_in_reset) begin
        ring_resets++;
        ring_reset_start = $realtime;
        ring_reset_end = 1.0e18;
        model_defaults();
        config_log(LOG_RING_DOWN, $realtime - RING_PERIOD);
      end
      ring_in_reset = 1'b1;
      ring_armed = 1'b1;
      if (ring_out_valid)
        fail("ring_out_valid is high while the ring reset is asserted");
      if (ring_in_valid)
        drop_frame(ring_in_seq);
      while (ring_pending.size() > 0) begin
        entry = ring_pending.pop_front();
        void'(ring_pending_time.pop_front());
        drop_frame(entry.seq);
      end
    end else begin
      if (ring_in_reset) begin
        ring_reset_end = $realtime;
        config_event_cycle = ring_cycle - 1;
        config_log(LOG_RING_UP, $realtime - RING_PERIOD);
      end
      ring_in_reset = 1'b0;
      if (ring_armed) begin
        if (ring_in_valid) begin
          entry.cycle = ring_cycle;
          entry.frame = ring_in_data;
          entry.seq = ring_in_seq;
          ring_pending.push_back(entry);
          ring_pending_time.push_back($realtime);
          ring_last_taken_seq = ring_in_seq;
        end
        if (ring_out_valid)
          take_ring_output();
        else if (ring_pending.size() > 0 && ring_cycle - ring_pending[0].cycle >= RING_LATENCY)
          fail($sformatf("ring frame %h taken at ring cycle %0d did not leave", ring_pending[0].frame, ring_pending[0].cycle));
      end else if (ring_in_valid) begin
        drop_frame(ring_in_seq);
      end
    end
    ring_shadow <= {ring_shadow[0], ring_rst_n};
  end

  always @(ring_out_valid) begin
    if (ring_armed && $realtime != ring_edge_time)
      fail($sformatf("ring_out_valid changed %.3f ns after a rising edge of ring_clk", $realtime - ring_edge_time));
  end

  // RING DRIVER

  function automatic logic [31:0] random_frame();
    logic [5:0] node;
    case (random_below(4))
      0: return {KIND_READ, NODE_ID, 8'(random_below(12)), 16'(random_word())};
      1: return {2'(KIND_DATA + 2'(random_below(2))), NODE_ID, 8'(random_word()), 16'(random_word())};
      default: begin
        node = 6'(random_word());
        if (node == NODE_ID)
          node = ~NODE_ID;
        return {2'(random_word()), node, 8'(random_word()), 16'(random_word())};
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin
    if (ring_traffic && ring_queue_frame.size() < 2 && chance(ring_traffic_percent)) begin
      ring_queue_frame.push_back(random_frame());
      ring_queue_seq.push_back(-1);
    end
    if (ring_queue_frame.size() > 0 && (ring_send_in_reset || (ring_rst_n && ring_shadow == 2'b11)) && !chance(ring_gap_percent)) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue_frame.pop_front();
      ring_in_seq = ring_queue_seq.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = random_word();
      ring_in_seq = -1;
    end
  end

  task automatic ring_issue(input logic [31:0] frame, output int seq);
    seq = ring_next_seq;
    ring_next_seq++;
    ring_queue_frame.push_back(frame);
    ring_queue_seq.push_back(seq);
  endtask

  task automatic ring_result(input int seq, output logic [31:0] answer, output bit answered);
    longint start;
    start = ring_cycle;
    while (!ring_state.exists(seq)) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 1000)
        fail("a ring frame got no answer within 1000 ring cycles");
    end
    answered = ring_state[seq] == 1;
    answer = answered ? ring_answer[seq] : 32'h0;
    ring_state.delete(seq);
    if (answered)
      ring_answer.delete(seq);
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [15:0] value);
    int seq;
    logic [31:0] answer;
    bit answered;
    ring_issue({KIND_READ, NODE_ID, index, 16'(random_word())}, seq);
    ring_result(seq, answer, answered);
    if (!answered)
      fail($sformatf("read of register %h was dropped outside a ring reset", index));
    value = answer[15:0];
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [15:0] value);
    int seq;
    logic [31:0] answer;
    bit answered;
    ring_issue({KIND_WRITE, NODE_ID, index, value}, seq);
    ring_result(seq, answer, answered);
    if (!answered)
      fail($sformatf("write of register %h was dropped outside a ring reset", index));
  endtask

  // CONFIGURATION

  task automatic wait_config();
    logic [15:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(REG_STATUS, status);
      if (!status[1])
        return;
    end
    fail("STATUS bit 1 stayed set: the configuration did not reach the pixel side");
  endtask

  task automatic configure(input logic [15:0] control, input logic [15:0] eps0_y, input logic [15:0] eps0_c,
                           input logic [15:0] eps1_y, input logic [15:0] eps1_c);
    int seq [5];
    logic [31:0] answer;
    bit answered;
    // bits 15:2 get random values, which must read back as zero and leave the stripes unchanged
    ring_issue({KIND_WRITE, NODE_ID, REG_CONTROL, control | {14'(random_word()), 2'b00}}, seq[0]);
    ring_issue({KIND_WRITE, NODE_ID, REG_EPS0_Y, eps0_y}, seq[1]);
    ring_issue({KIND_WRITE, NODE_ID, REG_EPS0_C, eps0_c}, seq[2]);
    ring_issue({KIND_WRITE, NODE_ID, REG_EPS1_Y, eps1_y}, seq[3]);
    ring_issue({KIND_WRITE, NODE_ID, REG_EPS1_C, eps1_c}, seq[4]);
    for (int write = 0; write < 5; write++) begin
      ring_result(seq[write], answer, answered);
      if (!answered)
        fail("a configuration write was dropped outside a ring reset");
    end
    wait_config();
  endtask

  task automatic configure_case(input int index);
    configure(case_control[index], case_eps[index][0], case_eps[index][1], case_eps[index][2], case_eps[index][3]);
  endtask

  task automatic configure_defaults();
    configure(16'h0000, EPS_DEFAULT, EPS_DEFAULT, EPS_DEFAULT, EPS_DEFAULT);
  endtask

  // The case whose configuration a ring read returns, out of the two given.
  task automatic case_from_readback(input int first_choice, input int second_choice, output int index);
    logic [15:0] value [5];
    bit same;
    ring_read(REG_CONTROL, value[0]);
    for (int channel = 0; channel < 4; channel++)
      ring_read(8'(REG_EPS0_Y + channel), value[1 + channel]);
    index = -1;
    for (int choice = 0; choice < 2 && index < 0; choice++) begin
      int candidate;
      candidate = (choice == 0) ? first_choice : second_choice;
      same = value[0] == (case_control[candidate] & CONTROL_MASK);
      for (int channel = 0; channel < 4; channel++)
        same = same && value[1 + channel] == case_eps[candidate][channel];
      if (same)
        index = candidate;
    end
    if (index < 0)
      fail($sformatf("the registers read back CONTROL %h EPS %h %h %h %h, which is neither %s nor %s", value[0], value[1], value[2],
                     value[3], value[4], case_name[first_choice], case_name[second_choice]));
  endtask

  // Read the status copies once they have settled. The ring monitor holds each read to the pixel side's history.
  task automatic check_counters();
    logic [15:0] value;
    wait_ring(CROSSING_CYCLES + 2);
    ring_read(REG_STATUS, value);
    ring_read(REG_STRIPES, value);
    ring_read(REG_DROPPED, value);
  endtask

  // A STATUS read in every ring cycle. The ring monitor holds each one to the transfer model.
  task automatic watch_status(input int cycles);
    repeat (cycles) begin
      ring_queue_frame.push_back({KIND_READ, NODE_ID, REG_STATUS, 16'(random_word())});
      ring_queue_seq.push_back(-1);
      @(negedge ring_clk);
    end
  endtask

  // RESETS

  task automatic pulse_resets(input bit pixel, input bit ring, input real pixel_low, input real ring_low);
    real start;
    start = clear_of_edges($realtime);
    wait_until(start);
    if (pixel)
      pix_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    fork
      begin
        if (pixel) begin
          wait_until(clear_of_edges(start + pixel_low));
          pix_rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          wait_until(clear_of_edges(start + ring_low));
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  function automatic real pixel_minimum();
    return real'(PIX_RESET_CYCLES) * pix_period;
  endfunction

  function automatic real ring_minimum();
    return real'(RING_RESET_CYCLES) * RING_PERIOD;
  endfunction

  // Reset kinds: 0 pixel alone, 1 ring alone, 2 both.
  task automatic reset_kind(input int kind, input real stretch);
    pulse_resets(kind != 1, kind != 0, pixel_minimum() * stretch, ring_minimum() * stretch);
  endtask

  // Both pins are low from time zero. Minimum lengths start from the state that the simulator gives.
  task automatic power_up(input bit minimum);
    wait_until(clear_of_edges(minimum ? pixel_minimum() : 2.0 * pixel_minimum()));
    pix_rst_n = 1'b1;
    wait_until(clear_of_edges(minimum ? ring_minimum() : 2.0 * ring_minimum()));
    ring_rst_n = 1'b1;
    wait_ring(3);
    wait_config();
  endtask

  // TESTS

  // The rate is that of a whole 8K stripe, from its in_sof to idle after its out_eof. A stripe of
  // 4,320 rows is too long to simulate in every run, so the workload stripe's own cycles are
  // extended by the rows it lacks at the period of its last row pairs, which must be steady.
  task automatic test_workload();
    int index;
    int height;
    int first_row;
    longint pair_cycles;
    real row_period;
    real stripe_cycles;
    real mpix_per_s;
    power_up(1'b0);
    index = load_case("workload");
    height = case_height[index];
    if (height % 2 != STRIPE_ROWS_8K % 2 || height < 2 * STEADY_PAIRS + 2)
      fail($sformatf("the workload case has %0d rows, which cannot stand for an 8K stripe of %0d", height, STRIPE_ROWS_8K));
    configure_case(index);
    send_stripe(index, 1'b1, 0, 0, 1'b0);
    wait_drain();
    check_counters();
    if (idle_cycle <= eof_cycle)
      fail("the workload stripe did not end in idle");

    // steady row period
    first_row = height - 2 - 2 * STEADY_PAIRS;
    row_period = real'(row_start_cycle[height - 2] - row_start_cycle[first_row]) / real'(2 * STEADY_PAIRS);
    for (int row = first_row; row < height - 2; row += 2) begin
      pair_cycles = row_start_cycle[row + 2] - row_start_cycle[row];
      if (real'(pair_cycles) > 2.0 * row_period + 1.0 || real'(pair_cycles) < 2.0 * row_period - 1.0)
        fail($sformatf("workload rows %0d and %0d take %0d cycles against a mean of %.1f, so the row period is not steady",
                       row, row + 1, pair_cycles, 2.0 * row_period));
    end

    stripe_cycles = real'(idle_cycle - sof_cycle) + real'(STRIPE_ROWS_8K - height) * row_period;
    mpix_per_s = real'(case_width[index] * STRIPE_ROWS_8K) / (stripe_cycles * pix_period) * 1000.0;
    $display("FIGURE row_period_cycles %.1f", row_period);
    $display("FIGURE stripe_cycles_8k %.0f", stripe_cycles);
    $display("FIGURE mpix_per_s %.1f", mpix_per_s);
    $display("FIGURE cycles %0d", eof_cycle - sof_cycle);
    if (mpix_per_s < MIN_MPIX_PER_S)
      fail($sformatf("an 8K stripe of %0d rows takes %.0f cycles, %.1f Mpixel/s, below %.0f", STRIPE_ROWS_8K, stripe_cycles,
                     mpix_per_s, MIN_MPIX_PER_S));
  endtask

  task automatic test_gaps();
    int index;
    power_up(1'b0);
    index = load_case("gaps");
    configure_case(index);
    out_gap_percent = 35;
    out_burst_percent = 2;
    out_burst_length = 100;
    send_stripe(index, 1'b1, 30, 2, 1'b0);
    wait_drain();

    // long output stalls fill the band delay and stop the input
    out_gap_percent = 10;
    out_burst_percent = 1;
    out_burst_length = 1500;
    send_stripe(index, 1'b1, 5, 1, 1'b0);
    wait_drain();
    check_counters();
  endtask

  task automatic run_cases(input string names [$], input int gap_percent);
    int index;
    foreach (names[name]) begin
      index = load_case(names[name]);
      configure_case(index);
      send_stripe(index, 1'b1, gap_percent, 1, 1'b0);
    end
    wait_drain();
  endtask

  task automatic test_shapes();
    power_up(1'b0);
    out_gap_percent = 10;
    out_burst_percent = 1;
    row_zero_pause = 1'b1;
    run_cases('{"narrow", "odd", "pass"}, 10);
    check_counters();
  endtask

  task automatic test_filters();
    power_up(1'b0);
    noise_case = load_case("noise");
    out_gap_percent = 5;
    run_cases('{"ramp", "bypass0", "bypass1", "noise", "extremes", "small_eps", "flat_patch", "eps_bits0", "eps_bits1", "eps_bits2"}, 5);
    if (noise_y < 400 || noise_y > 404)
      fail($sformatf("the noise pixel came out at Y %0d, outside 400 to 404", noise_y));
    check_counters();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] reading_old;
    logic [15:0] reading_new;
    logic [7:0] index;
    logic [31:0] probe;
    int seq [4];
    logic [31:0] answer [4];
    bit answered;
    int default_case;
    power_up(1'b0);

    // reset values, then writes of every register
    for (int register = 0; register <= 10; register++)
      ring_read(8'(register), value);
    for (int round = 0; round < 3; round++) begin
      for (int register = 0; register <= 10; register++) begin
        written = (round == 0) ? 16'hFFFF : ((round == 1) ? 16'h0000 : 16'(random_word()));
        ring_write(8'(register), written);
        ring_read(8'(register), value);
      end
      wait_config();
    end

    // unused indices read zero and ignore writes
    for (int position = 0; position < 12; position++) begin
      index = (position < 4) ? 8'(8'h0B + position) : 8'(random_below(244) + 12);
      if (position == 11)
        index = 8'hFF;
      ring_read(index, value);
      ring_write(index, 16'(random_word()));
      ring_read(index, value);
    end

    // Frames that write no configuration register start no transfer. STATUS bit 1 has read zero, and
    // the ring monitor holds the reads one, two and three edges after each frame to zero.
    wait_config();
    for (int position = 0; position < 12; position++) begin
      case (position)
        0: probe = {KIND_WRITE, NODE_ID, REG_ID, 16'(random_word())};
        1: probe = {KIND_WRITE, NODE_ID, REG_STATUS, 16'(random_word())};
        2: probe = {KIND_WRITE, NODE_ID, REG_STRIPES, 16'(random_word())};
        3: probe = {KIND_WRITE, NODE_ID, REG_DROPPED, 16'(random_word())};
        4: probe = {KIND_WRITE, NODE_ID, REG_SENSOR_CTRL, 16'(random_word())};
        5: probe = {KIND_WRITE, NODE_ID, REG_SENSOR_READING, 16'(random_word())};
        6: probe = {KIND_WRITE, NODE_ID, 8'h0B, 16'(random_word())};
        7: probe = {KIND_WRITE, NODE_ID, 8'(random_below(243) + 12), 16'(random_word())};
        8: probe = {KIND_WRITE, ~NODE_ID, REG_CONTROL, 16'(random_word())};
        9: probe = {KIND_ACK, NODE_ID, REG_EPS0_Y, 16'(random_word())};
        10: probe = {KIND_DATA, NODE_ID, REG_EPS1_C, 16'(random_word())};
        default: probe = {KIND_READ, NODE_ID, REG_CONTROL, 16'(random_word())};
      endcase
      ring_issue(probe, seq[0]);
      for (int frame_number = 1; frame_number < 4; frame_number++)
        ring_issue({KIND_READ, NODE_ID, REG_STATUS, 16'h0000}, seq[frame_number]);
      for (int frame_number = 0; frame_number < 4; frame_number++)
        ring_result(seq[frame_number], answer[frame_number], answered);
    end

    // back-to-back traffic for this node and others
    ring_traffic = 1'b1;
    for (int frame = 0; frame < 60; frame++) begin
      if (chance(50))
        ring_read(8'(random_below(16)), value);
      else
        ring_write(REG_SENSOR_CTRL, 16'(random_word()) & 16'h7FFF);
    end
    ring_traffic = 1'b0;
    wait_ring(4);

    // sensor control and readout
    for (int slot = 0; slot < 16; slot++) begin
      written = {1'b1, 11'(random_word()), 4'(slot)};
      ring_write(REG_SENSOR_CTRL, written);
      wait_ring(2);
      ring_read(REG_SENSOR_READING, value);
      if (value != {4'(slot), dnr_sensor_pkg::level[slot]})
        fail($sformatf("SENSOR_READING %h after SENSOR_CTRL %h", value, written));
    end
    ring_write(REG_SENSOR_CTRL, 16'h7FF5);
    wait_ring(2);
    ring_read(REG_SENSOR_READING, value);

    // a control write while readings are made: reads one, two and three edges after the write
    for (int round = 0; round < 4; round++) begin
      ring_write(REG_SENSOR_CTRL, {1'b1, 11'd0, 4'(3 + round)});
      wait_ring(3);
      ring_issue({KIND_WRITE, NODE_ID, REG_SENSOR_CTRL, {1'b1, 11'd0, 4'(12 - round)}}, seq[0]);
      ring_issue({KIND_READ, NODE_ID, REG_SENSOR_READING, 16'h0000}, seq[1]);
      ring_issue({KIND_READ, NODE_ID, REG_SENSOR_READING, 16'h0000}, seq[2]);
      ring_issue({KIND_READ, NODE_ID, REG_SENSOR_READING, 16'h0000}, seq[3]);
      for (int frame = 0; frame < 4; frame++)
        ring_result(seq[frame], answer[frame], answered);
      reading_old = {4'(3 + round), dnr_sensor_pkg::level[3 + round]};
      reading_new = {4'(12 - round), dnr_sensor_pkg::level[12 - round]};
      if (answer[1][15:0] != reading_old || answer[2][15:0] != reading_new || answer[3][15:0] != reading_new)
        fail($sformatf("readings %h %h %h around a SENSOR_CTRL write, expected %h then %h", answer[1][15:0], answer[2][15:0],
                       answer[3][15:0], reading_old, reading_new));
    end

    // a read right after a configuration write sees STATUS bit 1 set
    ring_issue({KIND_WRITE, NODE_ID, REG_EPS1_C, 16'h0123}, seq[0]);
    ring_issue({KIND_READ, NODE_ID, REG_STATUS, 16'h0000}, seq[1]);
    for (int frame = 0; frame < 2; frame++)
      ring_result(seq[frame], answer[frame], answered);
    if (!answer[1][1])
      fail("STATUS bit 1 is clear right after a configuration write");
    wait_config();

    ring_write(REG_SENSOR_CTRL, 16'h0000);
    default_case = load_case("reset_default");
    configure_case(default_case);
    send_stripe(default_case, 1'b1, 10, 0, 1'b0);
    wait_drain();
    check_counters();
  endtask

  // Pixel reset alone mid-stripe, review findings R3 and R5.
  task automatic test_reset_pix();
    int gaps_case;
    int small_case;
    int default_case;
    int written_case;
    int index;
    longint quiet_since;
    longint taken;
    power_up(1'b0);
    gaps_case = load_case("gaps");
    small_case = load_case("small_eps");
    default_case = load_case("reset_default");
    written_case = load_case("reset_written");

    // mid-stripe, with ring traffic, then an in_sof in the first cycle after the release
    configure_case(gaps_case);
    ring_traffic = 1'b1;
    out_gap_percent = 20;
    fork
      send_stripe(gaps_case, 1'b1, 20, 1, 1'b0);
      begin
        wait (in_taken >= 400 + random_below(400));
        #(random_fraction() * pix_period);
        reset_kind(0, 1.0 + random_fraction());
      end
    join
    send_stripe(gaps_case, 1'b1, 0, 0, 1'b0);
    wait_drain();
    ring_traffic = 1'b0;
    check_counters();

    // R3: out_ready low until the input stops, so the coarse lanes hold results, then a pixel reset
    configure_case(small_case);
    out_hold = 1'b1;
    fork
      send_stripe(gaps_case, 1'b0, 0, 0, 1'b0);
      begin
        quiet_since = pix_cycle;
        taken = in_taken;
        while (pix_cycle - quiet_since < 3000) begin
          @(negedge pix_clk);
          if (in_taken != taken) begin
            taken = in_taken;
            quiet_since = pix_cycle;
          end
        end
        fork
          watch_status(30);
          reset_kind(0, 1.0);
        join
      end
    join
    out_hold = 1'b0;
    send_stripe(small_case, 1'b1, 10, 0, 1'b0);
    wait_drain();

    // R5: one EPS write, then two, each followed by a pixel reset alone mid-stripe
    for (int writes = 1; writes <= 2; writes++) begin
      if (writes == 1)
        configure(16'h0000, EPS_DEFAULT, case_eps[written_case][1], case_eps[written_case][2], case_eps[written_case][3]);
      else
        configure(16'h0000, case_eps[written_case][0], case_eps[written_case][1], EPS_DEFAULT, EPS_DEFAULT);
      fork
        send_stripe(default_case, 1'b0, 0, 0, 1'b0);
        begin
          wait (in_taken >= 100);
          if (writes == 1) begin
            ring_write(REG_EPS0_Y, case_eps[written_case][0]);
          end else begin
            ring_write(REG_EPS1_Y, case_eps[written_case][2]);
            ring_write(REG_EPS1_C, case_eps[written_case][3]);
          end
          wait_config();
          #(random_fraction() * pix_period);
          reset_kind(0, 1.0);
        end
      join
      case_from_readback(written_case, written_case, index);
      send_stripe(index, 1'b1, 0, 0, 1'b0);
      wait_drain();
    end

    // a pixel reset inside a long ring reset has no fresh configuration to take, so in_ready stays low
    fork
      pulse_resets(1'b0, 1'b1, 0.0, 2000.0);
      begin
        wait_ring(10);
        reset_kind(0, 1.0);
        send_stripe(default_case, 1'b1, 0, 0, 1'b0);
      end
      begin
        wait (pix_in_reset);
        while (!ring_rst_n) begin
          @(negedge pix_clk);
          if (in_ready)
            fail("in_ready rose after a pixel reset while the ring domain was still in reset");
        end
      end
    join
    wait_drain();
    check_counters();
  endtask

  // Ring reset alone during a stripe and ring traffic, and after odd and even numbers of updates.
  task automatic test_reset_ring();
    int default_case;
    int written_case;
    int index;
    power_up(1'b0);
    default_case = load_case("reset_default");
    written_case = load_case("reset_written");

    configure_case(written_case);
    ring_traffic = 1'b1;
    ring_traffic_percent = 100;
    ring_send_in_reset = 1'b1;
    fork
      send_stripe(written_case, 1'b1, 10, 1, 1'b0);
      begin
        wait (in_taken >= 150 + random_below(200));
        #(random_fraction() * RING_PERIOD);
        reset_kind(1, 1.0);
      end
    join
    wait_drain();
    wait_ring(20);
    ring_traffic = 1'b0;
    ring_traffic_percent = 60;
    ring_send_in_reset = 1'b0;
    wait_config();
    case_from_readback(default_case, default_case, index);
    send_stripe(index, 1'b1, 10, 0, 1'b0);
    wait_drain();
    check_counters();

    for (int round = 0; round < 3; round++) begin
      int writes;
      writes = (round == 0) ? 4 : ((round == 1) ? 2 : 1);
      for (int channel = 0; channel < writes; channel++)
        ring_write(8'(REG_EPS0_Y + channel), case_eps[written_case][channel]);
      wait_config();
      if (writes == 4) begin
        send_stripe(written_case, 1'b1, 0, 0, 1'b0);
        wait_drain();
      end
      wait_ring(random_below(5));
      #(random_fraction() * RING_PERIOD);
      reset_kind(1, 1.0);
      wait_config();
      case_from_readback(default_case, default_case, index);
      send_stripe(index, 1'b1, 0, 0, 1'b0);
      wait_drain();
    end
    check_counters();
  endtask

  // Minimum-length resets from the simulator's start state, alone and together, and swept across
  // the configuration transfer that follows a burst of EPS writes.
  task automatic test_reset_min();
    int default_case;
    int written_case;
    int index;
    int seq [4];
    logic [31:0] answer;
    bit answered;
    power_up(1'b1);
    default_case = load_case("reset_default");
    written_case = load_case("reset_written");
    case_from_readback(default_case, default_case, index);
    send_stripe(index, 1'b1, 0, 0, 1'b0);
    wait_drain();

    for (int kind = 0; kind < 3; kind++) begin
      #(random_fraction() * RING_PERIOD);
      reset_kind(kind, 1.0);
      wait_config();
      case_from_readback(default_case, default_case, index);
      send_stripe(index, 1'b1, 0, 0, 1'b0);
      wait_drain();
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 16; step++) begin
        for (int channel = 0; channel < 4; channel++)
          ring_issue({KIND_WRITE, NODE_ID, 8'(REG_EPS0_Y + channel), case_eps[written_case][channel]}, seq[channel]);
        wait (ring_last_taken_seq == seq[3]);
        #((real'(step) * 1.07 + 0.5 * random_fraction()) * RING_PERIOD);
        fork
          watch_status(30);
          reset_kind(kind, 1.0);
        join
        for (int channel = 0; channel < 4; channel++)
          ring_result(seq[channel], answer, answered);
        wait_config();
        case_from_readback(written_case, default_case, index);
        if ((kind == 0) != (index == written_case))
          fail($sformatf("after reset kind %0d at step %0d the registers read back as %s", kind, step, case_name[index]));
        send_stripe(index, 1'b1, 0, 0, 1'b0);
        wait_drain();
        if (index == written_case)
          configure_defaults();
      end
    end
    check_counters();
  endtask

  // Resets dropped at random points of a cycle during pixel and ring traffic.
  task automatic test_reset_async();
    string names [4] = '{"narrow", "odd", "noise", "reset_default"};
    int index;
    int kind;
    power_up(1'b0);
    configure_defaults();
    ring_traffic = 1'b1;
    ring_send_in_reset = 1'b1;
    out_gap_percent = 20;
    for (int round = 0; round < 10; round++) begin
      index = load_case(names[random_below(4)]);
      if (!case_has_defaults(index))
        fail($sformatf("case %s does not use the default configuration", case_name[index]));
      kind = random_below(3);
      fork
        send_stripe(index, 1'b1, 20, 1, 1'b0);
        begin
          wait_pix(100 + random_below(2500));
          #(random_fraction() * pix_period);
          reset_kind(kind, 1.0 + 2.0 * random_fraction());
        end
      join
      wait_drain();
      wait_ring(CROSSING_CYCLES + 4);
    end
    ring_traffic = 1'b0;
    ring_send_in_reset = 1'b0;
    out_gap_percent = 0;
    wait_config();
    index = load_case("odd");
    send_stripe(index, 1'b1, 0, 0, 1'b0);
    wait_drain();
    check_counters();
  endtask

  // Pass-through stripes back to back at full rate, 20 rows and then 28 to 33 rows. The output unit
  // must take the height of the stripe that it fetches, not of the one before.
  task automatic test_heights();
    int short_case;
    int tall_case;
    power_up(1'b0);
    short_case = load_case("pass_short");
    tall_case = load_case("pass_tall");
    if (case_control[tall_case] != case_control[short_case] || case_eps[tall_case] != case_eps[short_case])
      fail("cases pass_short and pass_tall need the same configuration");
    configure_case(short_case);
    for (int rows = case_height[short_case] + 8; rows <= case_height[short_case] + 13; rows++) begin
      send_stripe(short_case, 1'b1, 0, 0, 1'b0);
      send_stripe(case_rows(tall_case, rows), 1'b1, 0, 0, 1'b0);
    end
    wait_drain();
    check_counters();
  endtask

  // Stripe end: discarded pixels, status reads while they change, stray flags, back-pressure on the
  // last pixels, and DROPPED saturating.
  task automatic test_stripe_end();
    int narrow_case;
    int odd_case;
    int count;
    bit stripe_running;
    logic [15:0] value;
    power_up(1'b0);
    narrow_case = load_case("narrow");
    odd_case = load_case("odd");
    configure_case(narrow_case);
    send_loose(37);
    check_counters();

    count = case_width[narrow_case] * case_height[narrow_case];
    stripe_running = 1'b1;
    status_busy_seen = 1'b0;
    fork
      begin
        send_stripe(narrow_case, 1'b1, 5, 0, 1'b1);
        send_loose(5);
        wait_drain();
        stripe_running = 1'b0;
      end
      begin
        while (stripe_running) begin
          ring_read(REG_STATUS, value);
          ring_read(REG_STRIPES, value);
        end
      end
      begin
        wait (out_position >= count - case_width[narrow_case] - 8);
        out_hold = 1'b1;
        wait_pix(1500);
        out_hold = 1'b0;
        out_gap_percent = 50;
        wait (out_position == count - 1);
        out_hold = 1'b1;
        wait_pix(20);
        out_hold = 1'b0;
        out_gap_percent = 0;
      end
    join
    if (!status_busy_seen)
      fail("STATUS bit 0 never read as set during a stripe");
    check_counters();

    send_loose(65540);
    check_counters();
    ring_read(REG_DROPPED, value);
    if (value != 16'hFFFF)
      fail($sformatf("DROPPED reads %h after 65582 discarded pixels", value));

    configure_case(odd_case);
    send_stripe(odd_case, 1'b1, 0, 0, 1'b0);
    wait_drain();
    check_counters();
  endtask

  // MAIN

  initial begin : watchdog
    wait (settings_read);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s did not finish within %.0f us", test_name, watchdog_us));
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("cases=%s", case_dir));
    if (pix_period < 0.1 || pix_period > 100.0)
      fail($sformatf("+period_ns=%f is out of range", pix_period));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int warm = 0; warm < 8; warm++)
      void'(random_word());
    ring_phase = 1.0 + 8.0 * random_fraction() + 0.0123;
    for (int slot = 0; slot < 16; slot++)
      dnr_sensor_pkg::level[slot] = 12'(random_word());
    case (test_name)
      "workload": watchdog_us = 200.0;
      "stripe_end": watchdog_us = 600.0;
      "reset_min": watchdog_us = 800.0;
      default: watchdog_us = 400.0;
    endcase
    model_defaults();
    config_init();
    push_status();
    settings_read = 1'b1;

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "shapes": test_shapes();
      "filters": test_filters();
      "ring": test_ring();
      "reset_pix": test_reset_pix();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "reset_async": test_reset_async();
      "stripe_end": test_stripe_end();
      "heights": test_heights();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("stripes %0d, pixels checked %0d, ring frames %0d answered and %0d dropped, pixel resets %0d, ring resets %0d",
             stripes_done, pixels_checked, ring_frames, ring_dropped, pix_resets, ring_resets);
    $display("STATUS bit 1 held to one in %0d reads after a pixel reset and to zero in %0d reads past a bound, %0d fresh copies idle at their bound",
             status_one_reads, status_zero_reads, copies_due);
    $display("BENCH PASS");
    $finish;
  end

endmodule
