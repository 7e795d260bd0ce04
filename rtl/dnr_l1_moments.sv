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

  // Row kinds carried to the averaging.
  localparam logic [2:0] KIND_NORMAL = 3'd4;
  localparam logic [2:0] KIND_DUMMY1 = 3'd5;
  localparam logic [2:0] KIND_DUMMY2 = 3'd6;

  logic [15:0] height1;
  logic        height1_known;
  logic [8:0]  width1;
  logic        unused_width;

  // H1 is registered, and height_known waits with it.
  always_ff @(posedge clk) begin
    height1       <= 16'(({1'b0, height} + 17'd1) >> 1);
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
    mirror_bottom <= 16'({height1, 1'b0} - 17'd4 - {1'b0, row});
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

  assign want_even   = running && setup_ok && step_read && !phase && chase_ok && ((col != 9'd0) || room);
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
  // Stage n holds the step committed n cycles earlier. The odd slots of a
  // read step arrive at stage 2, its column sums at stage 7, and its window
  // goes to a lane at stage 10.
  localparam int STAGES = 10;

  logic                 step_valid [1:STAGES];
  logic [1:0]           step_push  [1:STAGES];   // 0 new column, 1 repeat W1-2, 2 repeat W1-3
  logic                 step_emits [1:STAGES];
  logic [7:0]           step_col   [1:STAGES];   // window column m
  logic                 step_last  [1:STAGES];
  logic [2:0]           step_kind  [1:STAGES];
  logic [LANE_BITS-1:0] step_lane  [1:STAGES];
  logic [1:0]           step_left  [1:STAGES];   // window 0 or window 1 of the row
  logic                 step_odd   [1:2];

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
    step_left[1]  <= {col == 9'd3, col == 9'd2};
    step_odd[1]   <= col[0];
    for (int s = 2; s <= STAGES; s++) begin
      step_push[s]  <= step_push[s-1];
      step_emits[s] <= step_emits[s-1];
      step_col[s]   <= step_col[s-1];
      step_last[s]  <= step_last[s-1];
      step_kind[s]  <= step_kind[s-1];
      step_lane[s]  <= step_lane[s-1];
      step_left[s]  <= step_left[s-1];
    end
    step_odd[2] <= step_odd[1];
  end

  // SLOT PHASES
  // A column comes in two phases: the even slots (one per macro) two cycles
  // after the even read, the odd slots two cycles after the odd read. Each
  // phase goes through the same products, weighted by the number of taps on
  // each slot, which also covers the mirrored rows.
  logic        even_read_d1;
  logic        even_read_d2;
  logic        even_odd_d1;
  logic        even_odd_d2;
  logic        phase_valid;
  logic        phase_odd;
  logic        phase_column_odd;
  logic [29:0] phase_pixel [3];
  logic [29:0] top_even;             // top tap pixel when its slot is even

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_read_d1 <= 1'b0;
      even_read_d2 <= 1'b0;
    end else begin
      even_read_d1 <= issue_even;
      even_read_d2 <= even_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    even_odd_d1 <= col[0];
    even_odd_d2 <= even_odd_d1;
  end

  assign phase_valid      = even_read_d2 || (step_valid[2] && (step_push[2] == 2'd0));
  assign phase_odd        = !even_read_d2;
  assign phase_column_odd = even_read_d2 ? even_odd_d2 : step_odd[2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      phase_pixel[i] = phase_column_odd ? rd_data[i*64 + 30 +: 30] : rd_data[i*64 +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (even_read_d2 && !tap_slot[0][0]) begin
      top_even <= phase_pixel[tap_slot[0][2:1]];
    end
  end

  // Stage 1: the three pixels of the phase, the guide and all three channels
  // times the slot weight.
  function automatic logic [10:0] times_weight(input logic [9:0] value, input logic [1:0] weight);
    case (weight)
      2'd0:    times_weight = '0;
      2'd1:    times_weight = {1'b0, value};
      default: times_weight = {value, 1'b0};
    endcase
  endfunction

  logic        p1_valid;
  logic        p1_odd;
  logic [29:0] p1_pixel    [3];
  logic [10:0] p1_weighted [3][3];   // weight times I, Y, C
  logic [29:0] p1_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_odd   <= phase_odd;
    p1_pixel <= phase_pixel;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        p1_weighted[i][k] <= times_weight(phase_pixel[i][29 - 10*k -: 10], slot_weight[2*i + (phase_odd ? 1 : 0)]);
      end
    end
    p1_top <= tap_slot[0][0] ? phase_pixel[tap_slot[0][2:1]] : top_even;
  end

  // Stage 2: products of the weighted guide with each channel, split into the
  // low and high five bits of the channel.
  // Index k: 0 I*I, 1 I*Y, 2 I*C for products and 0 I, 1 Y, 2 C for pixels.
  logic        p2_valid;
  logic        p2_odd;
  logic [10:0] p2_weighted [3][3];
  logic [29:0] p2_top;
  logic [15:0] p2_low      [3][3];
  logic [15:0] p2_high     [3][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_odd      <= p1_odd;
    p2_weighted <= p1_weighted;
    p2_top      <= p1_top;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        logic [9:0] factor;
        factor = p1_pixel[i][29 - 10*k -: 10];
        p2_low[i][k]  <= p1_weighted[i][0] * factor[4:0];
        p2_high[i][k] <= p1_weighted[i][0] * factor[9:5];
      end
    end
  end

  // Stage 3: sums over the three slots of the phase.
  logic        p3_valid;
  logic        p3_odd;
  logic [29:0] p3_top;
  logic [12:0] p3_pixel_sum [3];
  logic [17:0] p3_low_sum   [3];
  logic [17:0] p3_high_sum  [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_odd <= p2_odd;
    p3_top <= p2_top;
    for (int k = 0; k < 3; k++) begin
      p3_pixel_sum[k] <= 13'(p2_weighted[0][k]) + 13'(p2_weighted[1][k]) + 13'(p2_weighted[2][k]);
      p3_low_sum[k]   <= 18'(p2_low[0][k]) + 18'(p2_low[1][k]) + 18'(p2_low[2][k]);
      p3_high_sum[k]  <= 18'(p2_high[0][k]) + 18'(p2_high[1][k]) + 18'(p2_high[2][k]);
    end
  end

  // Stage 4: the even phase is held until its odd phase joins it.
  logic [12:0] even_pixel_sum [3];
  logic [17:0] even_low_sum   [3];
  logic [17:0] even_high_sum  [3];
  logic [12:0] p4_pixel_sum   [3];
  logic [17:0] p4_low_sum     [3];
  logic [17:0] p4_high_sum    [3];
  logic [29:0] p4_top;

  always_ff @(posedge clk) begin
    if (p3_valid && !p3_odd) begin
      even_pixel_sum <= p3_pixel_sum;
      even_low_sum   <= p3_low_sum;
      even_high_sum  <= p3_high_sum;
    end
    for (int k = 0; k < 3; k++) begin
      p4_pixel_sum[k] <= p3_pixel_sum[k] + even_pixel_sum[k];
      p4_low_sum[k]   <= p3_low_sum[k] + even_low_sum[k];
      p4_high_sum[k]  <= p3_high_sum[k] + even_high_sum[k];
    end
    p4_top <= p3_top;
  end

  // Stage 5: column value {VI, VII, VY, VIY, VC, VIC}.
  localparam int VW = 108;

  logic [VW-1:0] column_sum;
  logic [29:0]   top_pixel;

  always_ff @(posedge clk) begin
    logic [22:0] product_sum [3];
    for (int k = 0; k < 3; k++) begin
      product_sum[k] = 23'(p4_low_sum[k]) + {p4_high_sum[k], 5'd0};
    end
    column_sum <= {p4_pixel_sum[0], product_sum[0], p4_pixel_sum[1], product_sum[1],
                   p4_pixel_sum[2], product_sum[2]};
    top_pixel  <= p4_top;
  end

  // COLUMN HISTORY (stage 7)
  // history[4] is the newest column. After the last column of a row the
  // columns W1-2 and W1-3 are pushed again, which mirrors the right edge.
  logic [VW-1:0] history [5];
  logic [29:0]   centre_history [3];   // pixels of history[2..4]

  always_ff @(posedge clk) begin
    if (step_valid[7]) begin
      for (int h = 0; h < 4; h++) begin
        history[h] <= history[h+1];
      end
      case (step_push[7])
        2'd0:    history[4] <= column_sum;
        2'd1:    history[4] <= history[3];
        default: history[4] <= history[1];
      endcase
      centre_history[0] <= centre_history[1];
      centre_history[1] <= centre_history[2];
      centre_history[2] <= top_pixel;
    end
  end

  // WINDOW SUMS (stages 8 and 9)
  // The left edge mirrors through the choice of taps: window 0 uses columns
  // 2,1,0,1,2 and window 1 uses 1,0,1,2,3. Taps 0, 2, 4 are summed first,
  // which is the chroma window, then taps 1 and 3 join for luma.
  logic [VW-1:0] tap_column [5];

  always_comb begin
    tap_column[0] = step_left[8][0] ? history[4] : (step_left[8][1] ? history[2] : history[0]);
    tap_column[1] = step_left[8][0] ? history[3] : history[1];
    tap_column[2] = history[2];
    tap_column[3] = history[3];
    tap_column[4] = history[4];
  end

  logic [14:0] even_si;
  logic [24:0] even_sii;
  logic [14:0] even_sy;
  logic [24:0] even_siy;
  logic [14:0] even_sc;
  logic [24:0] even_sic;
  logic [14:0] odd_si;
  logic [24:0] odd_sii;
  logic [14:0] odd_sy;
  logic [24:0] odd_siy;
  logic [29:0] even_centre;

  always_ff @(posedge clk) begin
    logic [14:0] si;
    logic [24:0] sii;
    logic [14:0] sy;
    logic [24:0] siy;
    logic [14:0] sc;
    logic [24:0] sic;
    si  = '0;
    sii = '0;
    sy  = '0;
    siy = '0;
    sc  = '0;
    sic = '0;
    for (int d = 0; d < 5; d += 2) begin
      si  = si  + 15'(tap_column[d][107:95]);
      sii = sii + 25'(tap_column[d][94:72]);
      sy  = sy  + 15'(tap_column[d][71:59]);
      siy = siy + 25'(tap_column[d][58:36]);
      sc  = sc  + 15'(tap_column[d][35:23]);
      sic = sic + 25'(tap_column[d][22:0]);
    end
    even_si     <= si;
    even_sii    <= sii;
    even_sy     <= sy;
    even_siy    <= siy;
    even_sc     <= sc;
    even_sic    <= sic;
    odd_si      <= 15'(tap_column[1][107:95]) + 15'(tap_column[3][107:95]);
    odd_sii     <= 25'(tap_column[1][94:72]) + 25'(tap_column[3][94:72]);
    odd_sy      <= 15'(tap_column[1][71:59]) + 15'(tap_column[3][71:59]);
    odd_siy     <= 25'(tap_column[1][58:36]) + 25'(tap_column[3][58:36]);
    even_centre <= centre_history[0];
  end

  logic [159:0] window_sums;
  logic [29:0]  window_centre;
  logic [11:0]  window_tag;

  always_ff @(posedge clk) begin
    window_sums   <= {even_si + odd_si, even_sii + odd_sii, even_sy + odd_sy, even_siy + odd_siy,
                      even_si, even_sii, even_sc, even_sic};
    window_centre <= even_centre;
    window_tag    <= {step_col[9], step_last[9], step_kind[9]};
  end

  // DISPATCH (stage 10)
  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign win_load[l] = step_valid[STAGES] && step_emits[STAGES] && (32'(step_lane[STAGES]) == l);
  end

  assign win_sums   = window_sums;
  assign win_centre = window_centre;
  assign win_tag    = window_tag;

endmodule
