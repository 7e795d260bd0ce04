// Level-0 window moments: five-row vertical sums, then running horizontal sums over the luma and chroma windows.
module dnr_l0_moments (
  input  logic         clk,
  input  logic         rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   width,         // low bits only, flush tokens mark the edge
  input  logic [15:0]  height,        // taps arrive mirrored vertically
  input  logic         height_known,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         tok_valid,
  input  logic         tok_flush,
  input  logic [15:0]  tok_row,
  input  logic [9:0]   tok_col,
  input  logic [149:0] tok_win,
  input  logic [29:0]  tok_centre,

  output logic         mo_valid,
  output logic         mo_flush,
  output logic [15:0]  mo_row,
  output logic [9:0]   mo_col,
  output logic [14:0]  mo_si_y,
  output logic [24:0]  mo_sii_y,
  output logic [14:0]  mo_sp_y,
  output logic [24:0]  mo_sip_y,
  output logic [14:0]  mo_si_c,
  output logic [24:0]  mo_sii_c,
  output logic [14:0]  mo_sp_c,
  output logic [24:0]  mo_sip_c,
  output logic [29:0]  mo_centre
);

  // Channels of the vertical sums: I, I*I, Y, I*Y, C, I*C.
  localparam int CHANNELS = 6;

  // Every value from the vertical sums on is split at bit 13, and its high part
  // runs one stage behind its low part with the carry handed over in a
  // register, so that no stage holds a carry chain longer than 13 bits.
  localparam int LOW = 13;

  // CARRY-SAVE FUNCTIONS
  // Rows are non-negative and their total fits 23 bits, so no carry is lost
  // above bit 22.
  function automatic logic [45:0] compress3(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    logic [22:0] sum;
    logic [22:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [45:0] compress5(logic [4:0][22:0] rows);
    logic [45:0] level1;
    logic [45:0] level2;
    logic [45:0] level3;
    level1 = compress3(rows[0], rows[1], rows[2]);
    level2 = compress3(level1[22:0], level1[45:23], rows[3]);
    level3 = compress3(level2[22:0], level2[45:23], rows[4]);
    return level3;
  endfunction

  function automatic logic [45:0] compress10(logic [9:0][22:0] rows);
    logic [45:0] level1 [3];
    logic [45:0] level2 [2];
    logic [45:0] level3;
    logic [45:0] level4;
    for (int i = 0; i < 3; i++) begin
      level1[i] = compress3(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level2[0] = compress3(level1[0][22:0], level1[0][45:23], level1[1][22:0]);
    level2[1] = compress3(level1[1][45:23], level1[2][22:0], level1[2][45:23]);
    level3    = compress3(level2[0][22:0], level2[0][45:23], level2[1][22:0]);
    level4    = compress3(level3[22:0], level3[45:23], level2[1][45:23]);
    return compress3(level4[22:0], level4[45:23], rows[9]);
  endfunction

  // COLUMN CONTROL
  // The first tokens of a row build the mirrored window sums one step at a
  // time instead of loading them. A step adds the entering column once or
  // twice, or adds it and removes the leaving one. At the right edge, flush
  // column W+j re-enters the history entry of column W-2-j.
  logic [9:0]  column_x;
  logic        column_emit;
  logic        column_tail;
  logic [3:0]  column_past_edge;
  logic        luma_restart;
  logic        luma_double;
  logic        luma_difference;
  logic [2:0]  luma_leave;         // one-hot: entries 3, 5, 7
  logic        chroma_restart;
  logic        chroma_double;
  logic        chroma_difference;
  logic [4:0]  chroma_leave;       // one-hot: entries 2, 4, 6, 8, 10

  assign column_x         = tok_col - 10'd4;
  assign column_emit      = |tok_col[9:2];
  assign column_past_edge = tok_col[3:0] - width[3:0];
  assign column_tail      = tok_flush && |column_past_edge[3:2];

  always_comb begin
    luma_restart    = 1'b0;
    luma_double     = 1'b0;
    luma_difference = 1'b0;
    luma_leave      = 3'b100;
    if (tok_col < 10'd3) begin
      luma_restart = 1'b1;
    end else if (tok_col < 10'd5) begin
      luma_double = 1'b1;
    end else begin
      luma_difference = 1'b1;
      if (tok_col == 10'd5) begin
        luma_leave = 3'b001;
      end else if (tok_col == 10'd6) begin
        luma_leave = 3'b010;
      end
    end
  end

  always_comb begin
    chroma_restart    = 1'b0;
    chroma_double     = 1'b0;
    chroma_difference = 1'b0;
    chroma_leave      = 5'b10000;
    if (tok_col == 10'd0) begin
      chroma_restart = 1'b1;
    end else if (tok_col == 10'd1) begin
      chroma_restart = 1'b1;
      chroma_double  = 1'b1;
    end else if (tok_col < 10'd5) begin
      chroma_double = 1'b1;
    end else if (tok_col > 10'd5) begin
      chroma_difference = 1'b1;
      if (tok_col < 10'd10) begin
        chroma_leave = 5'b00001 << (tok_col[2:0] - 3'd6);
      end
    end
  end

  // CENTRE HISTORY
  // Output column x leaves with the token of column x+4, so the centre pixel
  // comes from four tokens back.
  logic [29:0] centre_history [4];

  always_ff @(posedge clk) begin
    if (tok_valid) begin
      centre_history[0] <= tok_centre;
      for (int k = 1; k < 4; k++) begin
        centre_history[k] <= centre_history[k-1];
      end
    end
  end

  // CONTROL PIPELINE
  logic            valid       [1:5];
  logic            emit        [1:5];
  logic            tail        [1:5];
  logic            mirror      [1:3];
  logic [1:0]      mirror_pick [1:3];
  logic [15:0]     row         [1:5];
  logic [9:0]      x           [1:5];
  logic [29:0]     centre      [1:5];
  logic [1:0]      restart     [1:3];   // bit 0 luma, bit 1 chroma
  logic [1:0]      double      [1:4];
  logic [1:0]      difference  [1:3];
  logic [1:0][4:0] leave       [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= tok_valid;
      for (int s = 2; s <= 5; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    emit[1]             <= column_emit;
    tail[1]             <= column_tail;
    mirror[1]           <= tok_flush;
    mirror_pick[1]      <= column_past_edge[1:0];
    row[1]              <= tok_row;
    x[1]                <= column_x;
    centre[1]           <= centre_history[3];
    restart[1][0]       <= luma_restart;
    restart[1][1]       <= chroma_restart;
    double[1][0]        <= luma_double;
    double[1][1]        <= chroma_double;
    difference[1][0]    <= luma_difference;
    difference[1][1]    <= chroma_difference;
    leave[1][0]         <= {2'b00, luma_leave};
    leave[1][1]         <= chroma_leave;
    for (int s = 2; s <= 5; s++) begin
      emit[s]   <= emit[s-1];
      tail[s]   <= tail[s-1];
      row[s]    <= row[s-1];
      x[s]      <= x[s-1];
      centre[s] <= centre[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      mirror[s]      <= mirror[s-1];
      mirror_pick[s] <= mirror_pick[s-1];
      restart[s]     <= restart[s-1];
      difference[s]  <= difference[s-1];
      leave[s]       <= leave[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      double[s] <= double[s-1];
    end
  end

  // STAGE 1: PRODUCTS AND SAMPLE SUMS IN CARRY-SAVE FORM
  logic [45:0] sample_pair1 [3];      // I, Y, C sums over the five taps
  logic [45:0] product_pair1 [3][5];  // I*I, I*Y, I*C per tap

  for (genvar n = 0; n < 3; n++) begin : g_sample
    // n = 0 guide, 1 luma, 2 chroma
    localparam int OFFSET = 20 - 10 * n;

    logic [4:0][22:0] samples;

    for (genvar d = 0; d < 5; d++) begin : g_tap
      logic [9:0]       guide;
      logic [9:0]       sample;
      logic [9:0][22:0] rows;

      assign guide      = tok_win[30*d+20 +: 10];
      assign sample     = tok_win[30*d+OFFSET +: 10];
      assign samples[d] = 23'(sample);

      // The square folds its symmetric partial products: bit i lands at 2i,
      // bits i and j > i at i+j+1.
      for (genvar i = 0; i < 10; i++) begin : g_row
        if (n == 0) begin : g_square
          logic [22:0] cross_terms;
          assign cross_terms = (i < 9) ? 23'(guide >> (i + 1)) << (2 * i + 2) : '0;
          assign rows[i]     = guide[i] ? (cross_terms | (23'd1 << (2 * i))) : '0;
        end else begin : g_product
          assign rows[i] = sample[i] ? 23'(guide) << i : '0;
        end
      end

      always_ff @(posedge clk) begin
        product_pair1[n][d] <= compress10(rows);
      end
    end

    always_ff @(posedge clk) begin
      sample_pair1[n] <= compress5(samples);
    end
  end

  // CHANNELS
  logic [24:0] luma_total [4];     // channels 0 to 3
  logic [24:0] chroma_total [6];   // channels 0, 1, 4 and 5

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam bit PRODUCT = (ch % 2 == 1);
    localparam int BITS    = PRODUCT ? 23 : 13;
    localparam int TOTAL   = PRODUCT ? 25 : 15;
    localparam int HIGH    = TOTAL - LOW;
    localparam bit LUMA    = (ch < 4);
    localparam bit CHROMA  = (ch != 2) && (ch != 3);
    localparam int DEPTH   = CHROMA ? 11 : 8;

    // STAGE 2: VERTICAL SUM
    // STAGE 3: HISTORY, LOW PART
    // STAGE 4: HISTORY, HIGH PART
    // Entry k of a history holds the column k tokens back, entry 0 the newest.
    logic [LOW-1:0]  history_low [DEPTH];
    logic [LOW-1:0]  mirrored_low;
    logic [LOW-1:0]  column_low;
    logic [HIGH-1:0] history_high [DEPTH];   // zero-extended

    always_comb begin
      case (mirror_pick[2])
        2'd0:    mirrored_low = history_low[1];
        2'd1:    mirrored_low = history_low[3];
        2'd2:    mirrored_low = history_low[5];
        default: mirrored_low = history_low[7];
      endcase
    end

    always_ff @(posedge clk) begin
      if (valid[2]) begin
        history_low[0] <= mirror[2] ? mirrored_low : column_low;
        for (int k = 1; k < DEPTH; k++) begin
          history_low[k] <= history_low[k-1];
        end
      end
    end

    if (PRODUCT) begin : g_product
      logic [45:0]         column_pair2;
      logic [LOW:0]        column_low_carry;
      logic [BITS-LOW-1:0] sum_high3;
      logic [BITS-LOW-1:0] carry_high3;
      logic                carry3;
      logic [BITS-LOW-1:0] column_high;
      logic [BITS-LOW-1:0] mirrored_high;
      logic [BITS-LOW-1:0] stored_high [DEPTH];
      logic [9:0][22:0]    rows;

      for (genvar d = 0; d < 5; d++) begin : g_tap
        assign rows[2*d]   = product_pair1[ch/2][d][22:0];
        assign rows[2*d+1] = product_pair1[ch/2][d][45:23];
      end

      always_ff @(posedge clk) begin
        column_pair2 <= compress10(rows);
      end

      assign column_low_carry = {1'b0, column_pair2[LOW-1:0]} + {1'b0, column_pair2[23 +: LOW]};
      assign column_low       = column_low_carry[LOW-1:0];

      always_ff @(posedge clk) begin
        sum_high3   <= column_pair2[LOW +: BITS-LOW];
        carry_high3 <= column_pair2[23+LOW +: BITS-LOW];
        carry3      <= column_low_carry[LOW];
      end

      assign column_high = sum_high3 + carry_high3 + (BITS-LOW)'(carry3);

      always_comb begin
        case (mirror_pick[3])
          2'd0:    mirrored_high = stored_high[1];
          2'd1:    mirrored_high = stored_high[3];
          2'd2:    mirrored_high = stored_high[5];
          default: mirrored_high = stored_high[7];
        endcase
      end

      always_ff @(posedge clk) begin
        if (valid[3]) begin
          stored_high[0] <= mirror[3] ? mirrored_high : column_high;
          for (int k = 1; k < DEPTH; k++) begin
            stored_high[k] <= stored_high[k-1];
          end
        end
      end

      for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        assign history_high[k] = HIGH'(stored_high[k]);
      end
    end else begin : g_raw
      logic [LOW-1:0] column2;

      always_ff @(posedge clk) begin
        column2 <= sample_pair1[ch/2][LOW-1:0] + sample_pair1[ch/2][23 +: LOW];
      end

      assign column_low = column2;

      for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        assign history_high[k] = '0;
      end
    end

    // STAGE 4: STEP, LOW PART
    // STAGE 5: STEP, HIGH PART; RUNNING SUM, LOW PART
    // STAGE 6: RUNNING SUM, HIGH PART
    // A step adds the entering column to the inverted leaving column plus one,
    // to itself, or to zero. The luma window of x spans columns x-2..x+2, two
    // columns behind the token, and recurs over every token. The chroma window
    // spans x-4..x+4 in steps of 2 and recurs over tokens of its own parity,
    // so its sums swap with a second register on every token.
    for (genvar window = 0; window < 2; window++) begin : g_window
      localparam bit USED  = (window == 0) ? LUMA : CHROMA;
      localparam int ENTER = (window == 0) ? 2 : 0;

      if (USED) begin : g_sum
        logic [LOW-1:0]  leave_low;
        logic [HIGH-1:0] leave_high;
        logic [LOW-1:0]  leave_low3;
        logic [HIGH-1:0] leave_high4;
        logic [LOW-1:0]  other_low;
        logic [HIGH-1:0] other_high;
        logic [LOW:0]    step_low_carry;
        logic [LOW-1:0]  step_low4;
        logic            step_carry4;
        logic            keep4;
        logic [HIGH-1:0] step_high5;
        logic            keep5;
        logic            carry5;
        logic [LOW-1:0]  sum_low;
        logic [LOW-1:0]  sum_low6;
        logic [HIGH-1:0] sum_high;

        // The leaving column is picked one stage early from the entry below
        // it, because the history shifts before the step reads it. A token
        // that did not shift the history has a zero step anyway.
        always_comb begin
          leave_low  = '0;
          leave_high = '0;
          for (int k = 0; k < 5; k++) begin
            if (window == 0 && k < 3) begin
              leave_low  |= leave[2][0][k] ? history_low[2*k+2] : '0;
              leave_high |= leave[3][0][k] ? history_high[2*k+2] : '0;
            end
            if (window == 1) begin
              leave_low  |= leave[2][1][k] ? history_low[2*k+1] : '0;
              leave_high |= leave[3][1][k] ? history_high[2*k+1] : '0;
            end
          end
        end

        always_ff @(posedge clk) begin
          leave_low3  <= difference[2][window] ? ~leave_low : '0;
          leave_high4 <= difference[3][window] ? ~leave_high : '0;
        end

        assign other_low  = leave_low3 | (double[3][window] ? history_low[ENTER] : '0);
        assign other_high = leave_high4 | (double[4][window] ? history_high[ENTER] : '0);

        assign step_low_carry = {1'b0, history_low[ENTER]} + {1'b0, other_low}
                              + (LOW+1)'(difference[3][window]);

        // Steps of empty cycles are zero and keep the sums, so that the loops
        // need no enable.
        always_ff @(posedge clk) begin
          step_low4   <= valid[3] ? step_low_carry[LOW-1:0] : '0;
          step_carry4 <= valid[3] && step_low_carry[LOW];
          keep4       <= !restart[3][window] || !valid[3];
        end

        always_ff @(posedge clk) begin
          step_high5 <= valid[4] ? history_high[ENTER] + other_high + HIGH'(step_carry4) : '0;
          keep5      <= keep4;
        end

        if (window == 0) begin : g_recur
          always_ff @(posedge clk) begin
            {carry5, sum_low} <= {1'b0, keep4 ? sum_low : '0} + {1'b0, step_low4};
            sum_high          <= (keep5 ? sum_high : '0) + step_high5 + HIGH'(carry5);
          end
        end else begin : g_recur
          logic [LOW-1:0]  sum_low_last;
          logic [HIGH-1:0] sum_high_last;
          logic [LOW-1:0]  base_low;
          logic [HIGH-1:0] base_high;

          // An empty cycle keeps the current sum instead of swapping.
          assign base_low  = !valid[4] ? sum_low : keep4 ? sum_low_last : '0;
          assign base_high = !valid[5] ? sum_high : keep5 ? sum_high_last : '0;

          always_ff @(posedge clk) begin
            {carry5, sum_low} <= {1'b0, base_low} + {1'b0, step_low4};
            sum_high          <= base_high + step_high5 + HIGH'(carry5);
            if (valid[4]) begin
              sum_low_last <= sum_low;
            end
            if (valid[5]) begin
              sum_high_last <= sum_high;
            end
          end
        end

        always_ff @(posedge clk) begin
          sum_low6 <= sum_low;
        end

        if (window == 0) begin : g_luma_out
          assign luma_total[ch] = 25'({sum_high, sum_low6});
        end else begin : g_chroma_out
          assign chroma_total[ch] = 25'({sum_high, sum_low6});
        end
      end
    end
  end

  assign chroma_total[2] = '0;
  assign chroma_total[3] = '0;

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mo_valid <= 1'b0;
    end else begin
      mo_valid <= valid[5] && emit[5];
    end
  end

  always_ff @(posedge clk) begin
    mo_flush  <= tail[5];
    mo_row    <= row[5];
    mo_col    <= x[5];
    mo_centre <= centre[5];
  end

  assign mo_si_y  = luma_total[0][14:0];
  assign mo_sii_y = luma_total[1];
  assign mo_sp_y  = luma_total[2][14:0];
  assign mo_sip_y = luma_total[3];
  assign mo_si_c  = chroma_total[0][14:0];
  assign mo_sii_c = chroma_total[1];
  assign mo_sp_c  = chroma_total[4][14:0];
  assign mo_sip_c = chroma_total[5];

endmodule
