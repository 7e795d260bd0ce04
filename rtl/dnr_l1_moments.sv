// Level-1 moments: reads the five rows of each window column, forms the window sums and hands each window to a lane.
module dnr_l1_moments #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               stripe_start,
  input  logic [9:0]         width,
  input  logic [15:0]        height,
  input  logic               height_known,
  input  logic [15:0]        q1_rows_released,

  // LINE READ PORT
  output logic               rd_req,
  output logic               rd_phase,      // slot bit of the three macros
  output logic [6:0]         rd_word,
  input  logic               rd_free,       // no write this cycle
  input  logic [191:0]       rd_data,       // macro i in bits i*64 +: 64
  input  logic [15:0]        rows_complete,
  input  logic [8:0]         cols_written,

  // WINDOWS
  output logic [LANES-1:0]   win_load,
  output logic [159:0]       win_sums,      // {luma, chroma}, each {SI, SII, SP, SIP}
  output logic [29:0]        win_centre,    // G1 of row j-2 at the window column
  output logic [11:0]        win_tag        // {column, last, row kind}
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Three lanes take a window every 2.67 cycles, so a column's six slots go
  // through the products three at a time. Two lanes take one every four
  // cycles, and two slots at a time are enough.
  localparam int SLOTS  = (LANES > 2) ? 3 : 2;
  localparam int PASSES = 6 / SLOTS;

  // Row kinds carried to the averaging.
  localparam logic [2:0] KIND_NORMAL = 3'd4;
  localparam logic [2:0] KIND_DUMMY1 = 3'd5;
  localparam logic [2:0] KIND_DUMMY2 = 3'd6;

  logic [15:0] height1;
  logic [15:0] bottom_base;      // 2*H1 - 4
  logic        height1_known;
  logic [8:0]  width1;
  logic        unused_width;

  // H1 is registered, and height_known waits with it.
  always_ff @(posedge clk) begin
    height1       <= 16'(({1'b0, height} + 17'd1) >> 1);
    bottom_base   <= height + {15'd0, height[0]} - 16'd4;
    height1_known <= height_known;
  end

  assign width1       = width[9:1];
  assign unused_width = width[0];

  // SEQUENCER STATE
  logic                 running;
  logic [15:0]          row;           // centre row j
  logic [15:0]          row_plus1;
  logic [2:0]           row_mod6;      // (j - 2) mod 6
  logic                 setup_ok;      // row setup below matches j
  logic [8:0]           col;           // step: 0..W1-1 read a column, W1 and W1+1 repeat mirrored columns
  logic                 phase;         // 1 once the even slots of the column were read
  logic                 commit_d;
  logic [2:0]           lane_wait [LANES];
  logic [LANE_BITS-1:0] lane_next;

  // ROW SETUP
  // Three register stages derive the row's taps from j, H1 and the release
  // count, so a new row waits three cycles before its first read.
  logic [1:0]         setup_wait;
  logic [15:0]        setup_row;
  logic signed [16:0] row_minus_h1;      // j - H1
  logic [15:0]        mirror_bottom;     // 2*H1 - 4 - j, the mirror of row j+2
  logic [16:0]        room_limit;
  logic               setup_known;

  logic [2:0]  tap_slot    [5];
  logic [1:0]  slot_weight [6];          // taps reading each slot
  logic [15:0] bottom_row;
  logic [2:0]  row_kind;
  logic        room;
  logic        stripe_end;

  // The width is known once G1 row 0 is complete, so nothing moves before that.
  assign setup_ok = (setup_wait == 2'd0) && (rows_complete != 16'd0);

  always_ff @(posedge clk) begin
    row_plus1     <= row + 16'd1;
    setup_row     <= row;
    row_minus_h1  <= $signed({1'b0, row}) - $signed({1'b0, height1});
    mirror_bottom <= bottom_base - row;
    room_limit    <= {1'b0, q1_rows_released} + 17'd6;
    setup_known   <= height1_known;
  end

  // Tap d reads row mir(j-2+d). Its slot is (j-2) mod 6 plus its offset from
  // row j-2, which stays within -4..4 after mirroring.
  logic [2:0]  next_slot   [5];
  logic [1:0]  next_weight [6];
  logic        bottom_tap  [5];

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      logic              top;
      logic signed [4:0] offset;
      logic signed [4:0] slot_sum;

      top           = (setup_row < 16'd2) && (setup_row[0] + d < 2);
      bottom_tap[d] = setup_known && (row_minus_h1 >= 17'(2 - d));
      if (top) begin
        offset = 5'(4 - d) - 5'({setup_row[0], 1'b0});
      end else if (bottom_tap[d]) begin
        offset = 5'(2 - d) - 5'({row_minus_h1[3:0], 1'b0});
      end else begin
        offset = 5'(d);
      end
      slot_sum = $signed({2'b00, row_mod6}) + offset;
      if (slot_sum < 0) begin
        next_slot[d] = 3'(slot_sum + 5'sd6);
      end else if (slot_sum >= 5'sd6) begin
        next_slot[d] = 3'(slot_sum - 5'sd6);
      end else begin
        next_slot[d] = 3'(slot_sum);
      end
    end
    for (int slot = 0; slot < 6; slot++) begin
      next_weight[slot] = '0;
      for (int d = 0; d < 5; d++) begin
        if (32'(tap_slot[d]) == slot) begin
          next_weight[slot] = next_weight[slot] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_slot    <= next_slot;
    slot_weight <= next_weight;  // from tap_slot, one cycle later
    bottom_row  <= bottom_tap[4] ? mirror_bottom : setup_row + 16'd2;
    if (setup_row < 16'd4) begin
      row_kind <= setup_row[2:0];
    end else if (setup_known && (row_minus_h1 == 17'sd0)) begin
      row_kind <= KIND_DUMMY1;
    end else if (setup_known && (row_minus_h1 == 17'sd1)) begin
      row_kind <= KIND_DUMMY2;
    end else begin
      row_kind <= KIND_NORMAL;
    end
    room       <= {1'b0, setup_row} < room_limit;
    stripe_end <= setup_known && (row_minus_h1 >= 17'sd2);
  end

  // STEP DECISION
  logic step_read;
  logic step_emit;
  logic chase_ok;
  logic lane_ok;
  logic want_even;
  logic want_odd;
  logic repeat_step;
  logic issue_even;
  logic commit;

  assign step_read = col < width1;
  assign step_emit = col >= 9'd2;

  // Column chasing: the bottom row must hold the column being read.
  assign chase_ok = (bottom_row < rows_complete)
                 || ((bottom_row == rows_complete) && (cols_written > col));

  assign lane_ok = !step_emit || (lane_wait[lane_next] == 3'd0);

  // With two slots a cycle a column takes three cycles in the products, so the
  // next even read waits one cycle more to keep the odd slots in the read data.
  assign want_even   = running && setup_ok && step_read && !phase && chase_ok && ((col != 9'd0) || room)
                    && ((SLOTS == 3) || !commit_d);
  assign want_odd    = running && step_read && phase && lane_ok && !commit_d;
  assign repeat_step = running && setup_ok && !step_read && lane_ok && !commit_d;

  assign issue_even = want_even && rd_free;
  assign commit     = (want_odd && rd_free) || repeat_step;

  assign rd_req   = want_even || want_odd;
  assign rd_phase = phase;
  assign rd_word  = col[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      row       <= '0;
      row_mod6  <= 3'd4;
      setup_wait <= 2'd3;
      col       <= '0;
      phase     <= 1'b0;
      commit_d  <= 1'b0;
      lane_next <= '0;
    end else begin
      commit_d <= commit;
      if (setup_wait != 2'd0) begin
        setup_wait <= setup_wait - 2'd1;
      end
      if (stripe_start) begin
        running    <= 1'b1;
        row        <= '0;
        row_mod6   <= 3'd4;
        setup_wait <= 2'd3;
        col      <= '0;
        phase    <= 1'b0;
      end else begin
        if (running && setup_ok && stripe_end) begin
          running <= 1'b0;
        end
        if (issue_even) begin
          phase <= 1'b1;
        end
        if (commit) begin
          phase <= 1'b0;
          if (col == width1 + 9'd1) begin
            col        <= '0;
            row        <= row_plus1;
            row_mod6   <= (row_mod6 == 3'd5) ? 3'd0 : row_mod6 + 3'd1;
            setup_wait <= 2'd3;
          end else begin
            col <= col + 9'd1;
          end
          if (step_emit) begin
            lane_next <= (32'(lane_next) == LANES - 1) ? '0 : lane_next + 1'b1;
          end
        end
      end
    end
  end

  // Each lane takes a window at most every eight cycles. The reservation is made
  // at commit, and every window reaches its lane a fixed time later.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_wait[l] <= '0;
      end else if (commit && step_emit && (32'(lane_next) == l)) begin
        lane_wait[l] <= 3'd7;
      end else if (lane_wait[l] != 3'd0) begin
        lane_wait[l] <= lane_wait[l] - 3'd1;
      end
    end
  end

  // STEP PIPELINE CONTROL
  // Stage n holds the step committed n cycles earlier. A read step's slots are
  // captured in stages 1 to PASSES and summed into its column one stage later
  // each, the column is complete in stage COLUMN, and the window goes to a lane
  // two stages after that.
  localparam int COLUMN = PASSES + 3;
  localparam int STAGES = COLUMN + 2;

  logic                 step_valid [1:STAGES];
  logic [1:0]           step_push  [1:STAGES];   // 0 new column, 1 repeat W1-2, 2 repeat W1-3
  logic                 step_emits [1:STAGES];
  logic [7:0]           step_col   [1:STAGES];   // window column m
  logic                 step_last  [1:STAGES];
  logic [2:0]           step_kind  [1:STAGES];
  logic [LANE_BITS-1:0] step_lane  [1:STAGES];
  logic [2:0]           step_place [1:STAGES];   // step within the row, 5 from the sixth on
  logic                 step_odd   [1:STAGES];   // column parity within the SRAM word

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        step_valid[s] <= 1'b0;
      end
    end else begin
      step_valid[1] <= commit;
      for (int s = 2; s <= STAGES; s++) begin
        step_valid[s] <= step_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_push[1]  <= step_read ? 2'd0 : ((col == width1) ? 2'd1 : 2'd2);
    step_emits[1] <= step_emit;
    step_col[1]   <= 8'(col - 9'd2);
    step_last[1]  <= col == width1 + 9'd1;
    step_kind[1]  <= row_kind;
    step_lane[1]  <= lane_next;
    step_place[1] <= (col > 9'd5) ? 3'd5 : 3'(col);
    step_odd[1]   <= col[0];
    for (int s = 2; s <= STAGES; s++) begin
      step_push[s]  <= step_push[s-1];
      step_emits[s] <= step_emits[s-1];
      step_col[s]   <= step_col[s-1];
      step_last[s]  <= step_last[s-1];
      step_kind[s]  <= step_kind[s-1];
      step_lane[s]  <= step_lane[s-1];
      step_place[s] <= step_place[s-1];
      step_odd[s]   <= step_odd[s-1];
    end
  end

  // SLOT CAPTURE
  // The even slots stay in the read data from two cycles after the even read
  // until the odd slots replace them two cycles after the odd read, so they are
  // there in stage 1. The odd slots are there in stage 2 and, with two slots a
  // cycle, also in stage 3 because the next even read waits. Slot s of the
  // lines is macro s/2, phase s mod 2.
  logic        pass_active [1:PASSES];
  logic        capture_odd;
  logic [29:0] phase_pixel [3];

  for (genvar p = 1; p <= PASSES; p++) begin : g_pass
    assign pass_active[p] = step_valid[p] && (step_push[p] == 2'd0);
  end

  always_comb begin
    capture_odd = step_odd[1];
    for (int p = 2; p <= PASSES; p++) begin
      if (pass_active[p]) begin
        capture_odd = step_odd[p];
      end
    end
    for (int i = 0; i < 3; i++) begin
      phase_pixel[i] = capture_odd ? rd_data[i*64 + 30 +: 30] : rd_data[i*64 +: 30];
    end
  end

  logic [29:0] slot_pixel [SLOTS];
  logic [1:0]  slot_tap   [SLOTS];    // taps reading the slot, 0 to 2
  logic [17:0] slot_booth [SLOTS];    // digits of the weighted guide
  logic        slot_follow;           // the pass adds to the one before

  // Radix-4 Booth digits of tap count times the guide, formed at capture to
  // keep them out of the product stage: {one, two, negative} per digit, digit
  // i being -2 x[2i+1] + x[2i] + x[2i-1].
  function automatic logic [17:0] booth_digits(input logic [9:0] guide, input logic [1:0] taps);
    logic [10:0] weighted;
    logic [12:0] bits;
    logic [17:0] digits;
    weighted = (taps == 2'd2) ? {guide, 1'b0} : ((taps == 2'd1) ? {1'b0, guide} : 11'd0);
    bits     = {1'b0, weighted, 1'b0};
    for (int i = 0; i < 6; i++) begin
      digits[3*i + 2] = bits[2*i+1] ^ bits[2*i];
      digits[3*i + 1] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      digits[3*i]     = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
    end
    return digits;
  endfunction

  if (SLOTS == 3) begin : g_three
    always_ff @(posedge clk) begin
      for (int k = 0; k < 3; k++) begin
        logic [1:0] taps;
        taps = pass_active[2] ? slot_weight[2*k + 1] : slot_weight[2*k];
        slot_pixel[k] <= phase_pixel[k];
        slot_tap[k]   <= taps;
        slot_booth[k] <= booth_digits(phase_pixel[k][29:20], taps);
      end
      slot_follow <= pass_active[2];
    end
  end else begin : g_two
    // Pass 1 takes even slots 0 and 2 and keeps slot 4, pass 2 takes odd slot
    // 1 with the kept slot 4, pass 3 takes odd slots 3 and 5.
    logic [29:0] spare_pixel;
    logic [1:0]  spare_tap;

    always_ff @(posedge clk) begin
      if (pass_active[1]) begin
        spare_pixel <= phase_pixel[2];
        spare_tap   <= slot_weight[4];
      end
      if (pass_active[2]) begin
        slot_pixel[0] <= phase_pixel[0];
        slot_tap[0]   <= slot_weight[1];
        slot_booth[0] <= booth_digits(phase_pixel[0][29:20], slot_weight[1]);
        slot_pixel[1] <= spare_pixel;
        slot_tap[1]   <= spare_tap;
        slot_booth[1] <= booth_digits(spare_pixel[29:20], spare_tap);
      end else if (pass_active[3]) begin
        slot_pixel[0] <= phase_pixel[1];
        slot_tap[0]   <= slot_weight[3];
        slot_booth[0] <= booth_digits(phase_pixel[1][29:20], slot_weight[3]);
        slot_pixel[1] <= phase_pixel[2];
        slot_tap[1]   <= slot_weight[5];
        slot_booth[1] <= booth_digits(phase_pixel[2][29:20], slot_weight[5]);
      end else begin
        slot_pixel[0] <= phase_pixel[0];
        slot_tap[0]   <= slot_weight[0];
        slot_booth[0] <= booth_digits(phase_pixel[0][29:20], slot_weight[0]);
        slot_pixel[1] <= phase_pixel[1];
        slot_tap[1]   <= slot_weight[2];
        slot_booth[1] <= booth_digits(phase_pixel[1][29:20], slot_weight[2]);
      end
      slot_follow <= pass_active[2] || pass_active[3];
    end
  end

  // COLUMN PRODUCTS
  // Each pass adds its slots, weighted by their tap counts, to the carry-save
  // column of the pass before. Fields of a column, high to low: VI, VII, VY,
  // VIY, VC, VIC, with 13 bits for a pixel sum and 23 for a product sum.
  localparam int PW = 23;
  localparam int MAX_ROWS = 6 * SLOTS + 2;

  // Sign extension of the Booth rows of all six slots, folded into one
  // constant that the first pass of a column starts from.
  localparam logic [PW-1:0] BOOTH_CONSTANT = PW'(-(6 * 1365 * 2048));

  function automatic logic [2*PW-1:0] compress(input logic [PW-1:0] rows [MAX_ROWS], input int count_in);
    logic [PW-1:0] work [MAX_ROWS];
    int            count;
    work  = rows;
    count = count_in;
    while (count > 2) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [PW-1:0] x;
        logic [PW-1:0] y;
        logic [PW-1:0] z;
        x = work[i];
        y = work[i+1];
        z = work[i+2];
        work[next]   = x ^ y ^ z;
        work[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = (count / 3) * 3; i < count; i++) begin
        work[next] = work[i];
        next++;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  logic [107:0] column_sum;     // carry-save halves of the column so far
  logic [107:0] column_carry;

  always_ff @(posedge clk) begin
    logic [PW-1:0]   rows [6][MAX_ROWS];
    logic [2*PW-1:0] reduced [6];
    logic [107:0]    back_sum;
    logic [107:0]    back_carry;
    for (int q = 0; q < 6; q++) begin
      for (int r = 0; r < MAX_ROWS; r++) begin
        rows[q][r] = '0;
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      logic [9:0]  guide;
      logic [9:0]  luma;
      logic [9:0]  chroma;
      logic [10:0] weighted;
      {guide, luma, chroma} = slot_pixel[k];
      weighted = (slot_tap[k] == 2'd2) ? {guide, 1'b0} : ((slot_tap[k] == 2'd1) ? {1'b0, guide} : 11'd0);
      rows[0][k] = PW'(weighted);
      rows[2][k] = (slot_tap[k] == 2'd2) ? PW'({luma, 1'b0}) : ((slot_tap[k] == 2'd1) ? PW'(luma) : '0);
      rows[4][k] = (slot_tap[k] == 2'd2) ? PW'({chroma, 1'b0}) : ((slot_tap[k] == 2'd1) ? PW'(chroma) : '0);
      // Square as a triangle, I_j at 2j and I_j*I_i at i+j+1 for i > j, packed
      // into six rows by column.
      begin
        logic [PW-1:0] square_rows [6];
        int            filled [PW];
        for (int r = 0; r < 6; r++) begin
          square_rows[r] = '0;
        end
        for (int c = 0; c < PW; c++) begin
          filled[c] = 0;
        end
        for (int j = 0; j < 10; j++) begin
          square_rows[filled[2*j]][2*j] = guide[j];
          filled[2*j]++;
          for (int i = j + 1; i < 10; i++) begin
            square_rows[filled[i+j+1]][i+j+1] = guide[j] & guide[i];
            filled[i+j+1]++;
          end
        end
        for (int r = 0; r < 6; r++) begin
          case (slot_tap[k])
            2'd2:    rows[1][6*k + r] = square_rows[r] << 1;
            2'd1:    rows[1][6*k + r] = square_rows[r];
            default: rows[1][6*k + r] = '0;
          endcase
        end
      end
      // Booth rows of the weighted guide times Y and C. The +1 of a negative
      // row sits in the free low bits of the next row, and the top digit is
      // never negative.
      for (int i = 0; i < 6; i++) begin
        logic          one;
        logic          two;
        logic          negative;
        logic [PW-1:0] below;
        logic [10:0]   luma_value;
        logic [10:0]   chroma_value;
        {one, two, negative} = slot_booth[k][3*i +: 3];
        below = '0;
        if (i > 0) begin
          below[2*i - 2] = slot_booth[k][3*i - 3];
        end
        luma_value   = (one ? {1'b0, luma} : (two ? {luma, 1'b0} : 11'd0)) ^ {11{negative}};
        chroma_value = (one ? {1'b0, chroma} : (two ? {chroma, 1'b0} : 11'd0)) ^ {11{negative}};
        rows[3][6*k + i] = (PW'({!negative, luma_value}) << (2 * i)) | below;
        rows[5][6*k + i] = (PW'({!negative, chroma_value}) << (2 * i)) | below;
      end
    end
    back_sum   = slot_follow ? column_sum : {49'd0, BOOTH_CONSTANT, 13'd0, BOOTH_CONSTANT};
    back_carry = slot_follow ? column_carry : '0;
    rows[0][SLOTS]        = PW'(back_sum[107:95]);
    rows[0][SLOTS + 1]    = PW'(back_carry[107:95]);
    rows[1][6*SLOTS]      = PW'(back_sum[94:72]);
    rows[1][6*SLOTS + 1]  = PW'(back_carry[94:72]);
    rows[2][SLOTS]        = PW'(back_sum[71:59]);
    rows[2][SLOTS + 1]    = PW'(back_carry[71:59]);
    rows[3][6*SLOTS]      = PW'(back_sum[58:36]);
    rows[3][6*SLOTS + 1]  = PW'(back_carry[58:36]);
    rows[4][SLOTS]        = PW'(back_sum[35:23]);
    rows[4][SLOTS + 1]    = PW'(back_carry[35:23]);
    rows[5][6*SLOTS]      = PW'(back_sum[22:0]);
    rows[5][6*SLOTS + 1]  = PW'(back_carry[22:0]);
    reduced[0] = compress(rows[0], SLOTS + 2);
    reduced[1] = compress(rows[1], 6 * SLOTS + 2);
    reduced[2] = compress(rows[2], SLOTS + 2);
    reduced[3] = compress(rows[3], 6 * SLOTS + 2);
    reduced[4] = compress(rows[4], SLOTS + 2);
    reduced[5] = compress(rows[5], 6 * SLOTS + 2);
    column_sum   <= {reduced[0][12:0], reduced[1][22:0], reduced[2][12:0], reduced[3][22:0],
                     reduced[4][12:0], reduced[5][22:0]};
    column_carry <= {reduced[0][PW+12:PW], reduced[1][2*PW-1:PW], reduced[2][PW+12:PW],
                     reduced[3][2*PW-1:PW], reduced[4][PW+12:PW], reduced[5][2*PW-1:PW]};
  end

  // COLUMN (stage COLUMN-1)
  // A read step resolves its column, a repeat step takes a stored one, which
  // mirrors the right edge. Taps 0 and 1 are picked from the history before
  // the step pushes: the left edge uses columns 2, 1, 0, 1, 2 for window 0 and
  // 1, 0, 1, 2, 3 for window 1.
  localparam int BEFORE = COLUMN - 1;

  logic [107:0] history [1:4];   // history[4] is the column one step back
  logic [107:0] column;
  logic [107:0] tap0;
  logic [71:0]  tap1;            // VI, VII, VY, VIY

  always_ff @(posedge clk) begin
    logic [107:0] resolved;
    resolved = {column_sum[107:95] + column_carry[107:95], column_sum[94:72] + column_carry[94:72],
                column_sum[71:59] + column_carry[71:59], column_sum[58:36] + column_carry[58:36],
                column_sum[35:23] + column_carry[35:23], column_sum[22:0] + column_carry[22:0]};
    case (step_push[BEFORE])
      2'd0:    column <= resolved;
      2'd1:    column <= history[3];
      default: column <= history[1];
    endcase
    case (step_place[BEFORE])
      3'd2:    tap0 <= resolved;
      3'd3:    tap0 <= history[3];
      default: tap0 <= history[1];
    endcase
    tap1 <= (step_place[BEFORE] == 3'd2) ? history[4][107:36] : history[2][107:36];
  end

  // HISTORY AND WINDOW SUMS (stage COLUMN)
  // Chroma adds taps 0, 2 and 4. Luma adds taps 1 and 3 to its own sum of
  // taps 0, 2 and 4. Both stay carry-save until the next stage.
  always_ff @(posedge clk) begin
    if (step_valid[COLUMN]) begin
      for (int h = 1; h < 4; h++) begin
        history[h] <= history[h+1];
      end
      history[4] <= column;
    end
  end

  // Luma fields VI, VII, VY, VIY and chroma fields VI, VII, VC, VIC of a column,
  // widened to the window format {SI 15, SII 25, SP 15, SIP 25}.
  function automatic logic [79:0] widen(input logic [71:0] value);
    return {2'b00, value[71:59], 2'b00, value[58:36], 2'b00, value[35:23], 2'b00, value[22:0]};
  endfunction

  logic [79:0] luma_tap   [5];
  logic [79:0] chroma_tap [3];

  assign luma_tap[0]   = widen(tap0[107:36]);
  assign luma_tap[1]   = widen(tap1);
  assign luma_tap[2]   = widen(history[3][107:36]);
  assign luma_tap[3]   = widen(history[4][107:36]);
  assign luma_tap[4]   = widen(column[107:36]);
  assign chroma_tap[0] = widen({tap0[107:72], tap0[35:0]});
  assign chroma_tap[1] = widen({history[3][107:72], history[3][35:0]});
  assign chroma_tap[2] = widen({column[107:72], column[35:0]});

  // Three fields to two, the carries kept inside their own field.
  localparam logic [79:0] CARRY_MASK = ~80'((1 << 65) | (1 << 40) | (1 << 25) | 1);

  function automatic logic [159:0] add3(input logic [79:0] x, input logic [79:0] y, input logic [79:0] z);
    return {80'(((x & y) | (x & z) | (y & z)) << 1) & CARRY_MASK, x ^ y ^ z};
  endfunction

  logic [159:0] chroma_half;     // {carry, sum}
  logic [159:0] luma_half;

  always_ff @(posedge clk) begin
    logic [159:0] even_taps;
    logic [159:0] four_taps;
    chroma_half <= add3(chroma_tap[0], chroma_tap[1], chroma_tap[2]);
    even_taps    = add3(luma_tap[0], luma_tap[2], luma_tap[4]);
    four_taps    = add3(even_taps[79:0], even_taps[159:80], luma_tap[1]);
    luma_half   <= add3(four_taps[79:0], four_taps[159:80], luma_tap[3]);
  end

  // WINDOW (stage COLUMN+1)
  function automatic logic [79:0] resolve(input logic [159:0] value);
    return {value[79:65] + value[159:145], value[64:40] + value[144:120],
            value[39:25] + value[119:105], value[24:0] + value[104:80]};
  endfunction

  logic [79:0] luma_window;
  logic [79:0] chroma_window;

  always_ff @(posedge clk) begin
    luma_window   <= resolve(luma_half);
    chroma_window <= resolve(chroma_half);
  end

  // CENTRE PIXEL
  // The guide pixel of tap 0 comes with the phase of its slot and follows the
  // column. A window at step n takes the one of step n-2.
  logic [29:0] top_pixel;
  logic [29:0] top_delay [2];
  logic [29:0] centre_history [3];

  always_ff @(posedge clk) begin
    if ((pass_active[1] && !tap_slot[0][0]) || (pass_active[2] && tap_slot[0][0])) begin
      top_pixel <= phase_pixel[tap_slot[0][2:1]];
    end
    top_delay[0] <= top_pixel;
    top_delay[1] <= top_delay[0];
    if (step_valid[COLUMN]) begin
      centre_history[0] <= centre_history[1];
      centre_history[1] <= centre_history[2];
      centre_history[2] <= top_delay[1];
    end
  end

  // DISPATCH (stage COLUMN+2)
  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign win_load[l] = step_valid[STAGES] && step_emits[STAGES] && (32'(step_lane[STAGES]) == l);
  end

  assign win_sums   = {luma_window, chroma_window};
  assign win_centre = centre_history[0];
  assign win_tag    = {step_col[STAGES], step_last[STAGES], step_kind[STAGES]};

endmodule
